Top timing at placement, second round
=====================================

The top now places with 35.8 ps of negative setup slack on ``core_clk`` at
the slow corner, against 213 ps in place-7, and ``axil_clk`` and ``noc_clk``
meet with room. The engine views were rebuilt from the current engine RTL
with ``make place-engine abstract`` before these runs. Timing is with ideal
clocks and wires estimated from the placement, as ``make place-top`` writes
it. You can list every failing endpoint of a run by loading its
``3_place.odb`` and calling ``find_timing_paths -slack_max 0``.

Causes
------

Four hops along the spine still carried logic at their far end, and the
flow repaired no setup path before the clock tree::

    -213.4 u_link0.coll_valid_out        -> u_collector.engine[0].fill_q[3]
    -118.1 s_axis_tvalid                 -> u_distributor.engine[4].dest_ready_q
    -115.0 u_distributor.header_word_q   -> u_distributor.engine[0].out_data_q[45]
    -113.0 u_distributor.engine[5].credits_q -> u_distributor.header_word_q[25]
     -89.4 u_clk_rst.core_logic_q        -> u_link*.dist_valid_out

The stream input path spent 290 ps in port buffers before its first gate,
because ``s_axis_tvalid`` also started the stagger timer and lowered the
``s_axis_dest_ready`` registers wherever the placer had put them. The port
budget itself (300 ps from the mean clock arrival) was not the problem.

Fixes
-----

- The collector takes each link's beats into an arrival register
  (``u_collector.engine[e].arrive_*``) before the entries, pointers and fill
  count.
- Each link stage has its own copy of the core ready stage in the reset unit
  (``core_link_rst_n``) and its own logic reset register on each side
  (``u_linkN.dist_rst_n``, ``u_linkN.coll_rst_n``). The engine and the
  distributor output valid take the distributor side. Both enter and leave
  reset in the same cycles as ``core_logic_rst_n``.
- The header unit keeps the credit of the header's engine in
  ``owner_credit_q``, a cycle ahead, so the header word loads without the
  credit select. Each engine also decodes its header beats a cycle ahead
  (``header_here_q``, ``header_last_q``), so its send and pop depend on its
  own registers. The buffer fill takes the pop as its last select.
- The stream input registers take the ports alone, and the data register is
  gated by ``s_axis_tvalid``. The first header of a frame is seen in the input
  register a cycle later, and ``s_axis_dest_ready`` is lowered in that cycle
  from the input register, so the port still falls in the cycle after the
  header is accepted. The input and stagger registers are fenced under the
  input ports (``stream_in`` in ``flow/dpe_top/link_regions.tcl``).
- ``flow/dpe_top/repair_timing.tcl`` repairs setup and hold after detailed
  placement, with inverters barred for the same reason as in the engine flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk (ps)
     - axil_clk (ps)
     - noc_clk (ps)
     - hold (ps)
     - TNS (ps)
     - instances
   * - place-7
     - before
     - -213
     - -7
     - +16
     - +5.1
     - -22,918
     - 86,643
   * - place-8
     - arrival registers, link resets, header credit register, stream input
       region, repair
     - -122
     - met
     - met
     - +9.0
     - -1,047
     -
   * - place-9
     - the same, with the header decode in each engine and the pop last
     - -35.8
     - +73.8
     - +202.0
     - +8.5
     - -85
     - 85,510
   * - place-10
     - place-9 with the collector credit sent from the count
     - -72.9
     - +111.3
     - +105.5
     - +4.9
     - -3,293
     - 85,797

place-9 is the design as kept. It was run twice with the same result. Setup
repair inserted 91 buffers and resized 26,512 cells, and found no hold
violation::

    [INFO RSZ-0040] Inserted 91 buffers.
    [INFO RSZ-0051] Resized 26512 instances: 6918 up, 0 up match, 7831 down, 11763 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

The endpoints left in place-9 are all inside the setup multiplier, except two
stream output ports at -3.6 ps::

    -35.8 u_setup.operand_a_q[0]        -> u_setup.u_multiplier.minus_triple_q[32]
     -5.1 u_setup.u_multiplier.one_q    -> u_setup.u_multiplier.partial_q
     -4.3 u_setup.u_multiplier.product  -> u_setup.accumulator_q

Synthesis gave 56,742 cells and 27,605 flip-flops, against 56,178 and 27,173.

Collector link rate
-------------------

The arrival register lengthens the collector credit loop by one cycle. A
stand-alone bench of the collector with one engine sending whenever it holds a
credit, through a link register and an entry register for the credit as in
the engine, sent 842 beats in 1,052 cycles before the change and in 1,157
after. A collector link therefore runs at 0.73 beats a cycle instead of 0.80,
and a result packet takes about 105 cycles longer when the link is the
limit. Neither figure reaches one beat a cycle. Sending the credit straight
from the count restored 1,052 cycles (place-10), but that placement missed
by 73 ps in the setup multiplier, so it was not kept.

Checks
------

The top smoke test passed after each RTL change (48,630 checks in the last
run), and the top bench passed all 14 items on the final RTL. ``make
floorplan-top`` passed 10 of 10 checks on place-9, with every one of the
27,601 scan flops on a chain. ``make early-top`` passed its placement item
on place-9, and its constraint items had not finished when this record was
written.

Clock tree, routing and equivalence were not run. place-10 shows that the
setup multiplier moves by 40 ps with small changes elsewhere, so its adders
are the next paths to shorten.
