First placement of both levels
==============================

The engine at one lane and the top were synthesized again and taken through
the floorplan, the scan swap and stitch, and placement with ``make
place-engine``, ``make abstract`` and ``make place-top``. Timing below is with
ideal clocks and wires estimated from the placement, at the slow corner.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - flip-flops
     - synthesis slack, estimate (ps)
     - instances placed
     - setup slack (ps)
     - hold slack (ps)
     - floorplan check
   * - ``dpe_engine``
     - 62,328
     - 14,452
     - -7
     - 81,788
     - -101
     - -3
     - 11 passed, 0 failed
   * - ``dpe_top``
     - 54,597
     - 25,952
     - +1
     - 83,514
     - -454
     - +5
     - 10 passed, 0 failed

Both placements are legal and every supply pin is joined. ``signoff run
--early`` passed the engine's SDC in both modes on the placed DEF (sdc,
constrained, exceptions and the tap rule).

Scan paths in functional mode
-----------------------------

Most of the top's misses were scan paths that the functional mode still
timed::

    -453.51 u_engine3 -> scan_out[1]
    -363.40 scan_in[8] -> u_noc_link.u_stage1.out_data[104]$_DFF_P_
    -338.92 u_collector.engine[4].tile_q[1]$_DFFE_PP_ -> u_engine0
    -211.65 u_noc_link.u_stage3.out_data[276]$_DFF_P_ -> scan_out[9]

The kit's scan flip-flop times its scan input whatever ``SE`` holds, so holding
``scan_en`` at 0 does not cut these paths. The functional SDC now cuts the scan
ports and the chain hops into the engines, each with its reason, and shift mode
times them at 200 MHz. The functional SDC also declared ``noc_clk``
asynchronous to ``core_clk`` with a clock group, which the early sign-off run
refused because no path joins the two clocks::

    FAIL  exceptions   2 of 3 items passed, 478 s
            fail paths: 1 of 8 exceptions match no path in any mode: set_clock_groups at constraints/dpe_top.func.sdc:30

The group was removed. After both changes the top placed again as follows.

.. list-table::
   :header-rows: 1

   * - placement of ``dpe_top``
     - setup slack (ps)
     - hold slack (ps)
     - instances
   * - scan paths timed in functional mode
     - -454
     - +5
     - 83,514
   * - scan paths cut in functional mode
     - -242
     - +5
     - 85,765

Paths of concern
----------------

.. list-table::
   :header-rows: 1

   * - level
     - start
     - end
     - slack (ps)
     - cause
   * - ``dpe_engine``
     - ``u_propagate.tag3_word_q[1]``
     - ``u_propagate.column_new_q[2][0]``
     - -101
     - a select register that drives a long buffer chain through the column
       logic
   * - ``dpe_top``
     - ``u_distributor.header_beat_q[2]``
     - ``u_distributor.engine[3].out_data_q[40]``
     - -242
     - one header register feeds the output registers of all six engines,
       which stand beside the engines across the whole spine
   * - ``dpe_top``
     - ``u_setup.slot_q``
     - ``u_distributor.engine[3].out_data_q[19]``
     - -204
     - the same spread, from the setup unit
   * - ``dpe_top``
     - ``u_clk_rst.noc_logic_q``
     - ``u_noc_link.u_stage3.out_valid``
     - -72
     - one NoC reset register drives the stages at both ends of the spine
   * - ``dpe_top``
     - ``s_axil_araddr[3]``
     - ``u_regs.s_axil_rdata[0]``
     - -35
     - read decode behind a 740 ps input budget, counted from the forwarded
       clock, which arrives late by the divider and its buffers

Clock tree, timing repair after it and routing were not run, so both slacks
are before repair. The distributor and NoC reset paths want a register stage
per engine and per NoC stage near its destination. Both levels' negative slack
is listed in ``signoff/pending`` until the flow closes it.
