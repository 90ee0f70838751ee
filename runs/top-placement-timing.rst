Top timing at placement
=======================

The top was placed with 242 ps of negative setup slack on ``core_clk``, 72 ps
on ``noc_clk`` and 35 ps on ``axil_clk`` at the slow corner. The engine views
came from the placed one-lane engine (294.3 x 147.15 um), which gives a die of
905.1 x 351.5 um with the 55 um spine. Timing below is with ideal clocks and
wires estimated from the placement, as ``make place-top`` writes it.

Causes
------

The header beat of every engine packet was chosen by ``header_beat_q`` from
the setup results, whose frame slot (``u_setup.slot_q``) picks the matrix
elements, and went through that select straight into the six engines' output
registers across the spine::

    -241.66 u_distributor.header_beat_q[2] -> u_distributor.engine[3].out_data_q[40]
    -204.13 u_setup.slot_q -> u_distributor.engine[3].out_data_q[19]

The output stream ready (``m_axis_tready``) reached the collector's pointers,
fill counts and credits through the arbiter in the same cycle (-195 ps). One
NoC logic reset register (``u_clk_rst.noc_logic_q``) drove the three stages
at both ends of the spine (-72 ps), and one core ready register drove the
stream ready ports and the distributor (-128 ps at ``s_axis_tready``). The
AXI4-Lite read decoded ``s_axil_araddr`` into ``s_axil_rdata`` behind the
740 ps input budget (-35 ps). Placement also spread the link stages away from
the engine pins, so ``u_link4`` stood 130 um west of its engine's pins.

Fixes
-----

- The distributor registers the header word a beat ahead
  (``header_word_q``), so the output registers take it from a register. The
  beat contents are static while a header is sent. Beat 0 takes ``FILTER``
  and ``CONFIDENCE`` when setup finishes instead of when the beat leaves.
- The collector has a skid register behind its output register. The arbiter
  waits only for an empty skid register, so ``m_axis_tready`` reaches the two
  registers and no further. A beat chosen while the output is held leaves
  next, and the stream keeps its order.
- The stream ready ports have their own copy of the core ready stage
  (``core_port_q``).
- Each NoC stage has its own copy of the ready stage in the reset unit and its
  own logic reset register (``u_stageN.noc_rst_n``). A stage still leaves and
  enters reset in the same cycle as before.
- The register read captures its address while ``s_axil_arready`` is low, and
  ``s_axil_arready`` rises in the cycle after ``s_axil_arvalid``. A read
  therefore takes one more ``axil_clk`` cycle, and a read taken in the cycle
  of a write still returns the old value.
- ``flow/dpe_top/link_regions.tcl`` fences each link stage into a band 6 um
  deep beside its engine's pins, and the output stream registers into the
  north side of the spine under their ports.

The link regions first overlapped the output stream region beside engine 4,
and detailed placement stopped with DPL-0036. The stream region now lies
below the north link band. In place-6 the three stage reset registers shared
one ready register, which the placer drew west, and the hop to stage 3 missed
by 88 ps. Place-7 gives each stage its own ready copy.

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
     - instances
   * - place-2
     - before
     - -242
     - -35
     - -72
     - +5
     - 85,765
   * - place-6
     - header register, skid, port ready copy, NoC stage resets, read address register, link regions
     - -160
     - +30
     - -88
     - +9
     - 86,074
   * - place-7
     - the same, with a ready copy for each NoC stage
     - -213
     - -7
     - +16
     - +5
     - 86,643

The worst ``core_clk`` path moved between place-6 and place-7 with the
placement, on the same collector hop. Synthesis grew from 55,593 to 56,178
cells and from 26,947 to 27,173 flip-flops. The top smoke test and the top bench passed after each RTL
change.

Open paths
----------

The NoC and AXI4-Lite clocks meet their goals. The goal of -37 ps on
``core_clk`` is not met. With the link stages beside the engine pins, the long
hops now show as register-to-register paths that still carry logic at the far
end (place-6)::

    -159.6 u_link0.coll_valid_out -> u_collector.engine[0].fill_q
    -133.9 u_link3.coll_data_out  -> u_collector.engine[3].entry[*].data_q
    -136.2 u_clk_rst.core_logic_q -> u_distributor.engine[*].out_valid_q
     -96.7 u_distributor.engine[*].credits_q -> u_distributor.header_word_q

The collector links of the west engines need a register at the collector end
before the fill and pointer logic, the core logic reset wants a local copy per
link region as the NoC stages have, and the header word should load without
the credit select. The stock flow also runs no setup repair before the clock
tree. Clock tree, repair and routing were not run.
