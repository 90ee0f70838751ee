Top clock trees and routing
===========================

The top was synthesized against the routed engine's slow view, placed with
the placement settings of the time (route-4 and route-5 on the RTL before the
latest top landing, route-6 on that landing), and taken through the clock trees,
routing and GDS with ``make final-top``. It reads the engine as the LEF and
the slow and fast Liberty views that ``make final-engine`` writes from the
engine's routed database (route-3 in ``engine-route.rst``). Timing is at the
slow corner for setup and at the fast corner for hold, from extracted wires.

Clock trees
-----------

The tree step prints the mean arrival of each group of sinks. In route-4 and
route-5 the trees came out the same:

.. list-table::
   :header-rows: 1

   * - sinks
     - slow (ps)
     - fast (ps)
   * - ``core_clk``, top registers
     - 556.0
     - 374.7
   * - ``core_clk``, engine pins
     - 288.8 to 308.8
     - 196.1 to 218.9
   * - engine insertion delay from its views
     - 251.3
     - 163.7
   * - ``axil_clk`` registers
     - 593.0
     - 363.0
   * - ``axil_clk_out`` port
     - 843.8
     - 573.7
   * - ``noc_clk``, stages 1, 2 and 3
     - 450.4, 450.5, 450.4
     - 300.6, 298.6, 300.5

An engine pin plus the engine's own insertion delay lands within 16 ps
of the top's registers at both corners, so the core tree is balanced to the
registers inside the engines. The three NoC stage clusters are balanced within
2 ps. The forwarded ``axil_clk_out`` leaves the die about 250 ps after the
``axil_clk`` registers are clocked, which the AXI4-Lite budgets still meet
(155 ps of setup slack on ``s_axil_arready``).

Hold behind the clock divider
-----------------------------

The first run (route-4) met setup and missed hold at one end by 264 ps::

    -264.2 u_clk_rst.divider_q -> u_setup.frame_event_q[1] SI (hold, slow)

The divider register is clocked at 245 ps, where the tree builder puts dividers
and clock gates, and the next flop of its scan chain at 619 ps. The hop is
real in shift mode, where the divider register stays on the same early
branch. Repair would not pad it, because its padding took setup slack that the
setup repair did not win back. The repair step now ends by putting a string
of buffers in front of every pin that still misses hold. At the tree step that
took one end and 26 buffers, and the hop then met hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
   * - route-4
     - GDS
     - +2.7
     - 0
     - -264.2
     - 0
     - 0
   * - route-5
     - GDS
     - -14.4
     - -49.3
     - -27.6
     - 0
     - 0
   * - route-6, current RTL
     - GDS
     - -98.9
     - -439
     - -28.3
     - 0
     - 0

route-5 was run twice, the second time after the engine's GDS got metal
beneath two unconnected pins (``dist_last``, ``scan_mode``), and gave the same
figures.

.. list-table::
   :header-rows: 1

   * - quantity (route-5)
     - value
   * - standard cells (no fill or taps), cell area
     - 98,112, 17,233 um2
   * - hold buffers
     - 9,706 (781 um2, 4.5% of the cell area)
   * - clock buffers
     - 2,266
   * - setup WNS and TNS at global route
     - -30.8 ps, -1,190 ps
   * - worst NoC hold
     - +12.4 ps (``noc_in_data[370]`` into stage 1)

Hold repair added 6,088 buffers after the tree and 3,592 at global route.
The misses of route-5 are the input stream's registers behind the clock gate
``u_distributor.u_in_gate``, which the tree clocks 85 ps after the mean
arrival at the fast corner, so that the input hold budget of 0 ps is short::

    -27.6 s_axis_tdata[39] -> u_distributor.in_data_q[39] D (hold, fast)
    -9.2  s_axis_tdata[41] -> u_distributor.in_data_q[41] D (hold, fast)

The setup misses are spread over three groups::

    -14.4 u_regs.tiles_out_q[31]
    -13.5 u_setup.u_multiplier.minus_triple_q[32]
    -11.1 u_engine2/core_rst_n

Current top RTL
---------------

route-6 took the top RTL and placement settings of the latest landing (link
stages with their own reset registers, header decode a beat ahead, repair
after placement) through the same steps, on the same engine views. The
trees balanced as before:

.. list-table::
   :header-rows: 1

   * - sinks
     - slow (ps)
     - fast (ps)
   * - ``core_clk``, top registers
     - 589.7
     - 391.0
   * - ``core_clk``, engine pins
     - 332.7 to 342.9
     - 218.5 to 244.4
   * - ``noc_clk``, stages 1, 2 and 3
     - 526.8, 525.4, 526.3
     - 344.2, 356.5, 360.8

Setup now misses mostly at the enables of clock gates, which the tree clocks
early, so that each enable path gives up the gate's lead::

    -98.9 u_collector.u_skid_gate.u_icg/ENA
    -50.2 u_collector.engine[0].u_arrive_gate.u_icg/ENA
    -31.2 u_distributor.u_in_gate.u_icg/ENA
    -23.2 m_axis_tdata[51] (output)

Hold repair added 10,066 buffers after the tree and 13,293 at global route,
23,392 in all (1,880 um2, 10.3% of the cell area, over the 7% allowed after
the ECO). Followed to the pin that each string of them ends on, 13,513 pad scan
hops into SI, 6,990 the D pins and the rest the link and clock gate inputs.
The misses left are SI hops into ``u_setup.active_q`` and the link stage
``u_link4``::

    -28.3 u_setup.active_q[172] SI (hold, fast)
    -20.6 u_link4.coll_data_out[17] SI (hold, fast)

.. list-table::
   :header-rows: 1

   * - quantity (route-6)
     - value
   * - setup WNS and TNS
     - -98.9 ps, -439 ps
   * - hold WNS and TNS
     - -28.3 ps, -1,110 ps
   * - setup WNS and TNS at global route
     - -132.4 ps, -1,152 ps
   * - overflow, router violations
     - 0, 0
   * - standard cells, cell area
     - 110,360, 18,217 um2
   * - clock buffers
     - 2,266 in route-5, 2,332 here

Open points
-----------

The hold buffers take 10.3% of the top's cell area, most of them on scan hops
between flops of different branches, so the scan order or the tree has to
follow the other. The clock gates' enable paths miss setup by up to 99 ps
because the gates are clocked early. Gated branches are not balanced against
the mean, which in route-5 missed hold at the stream inputs and can fail the
port-register spread that sign-off allows (30 ps at ASAP7). The
forwarded AXI4-Lite clock is not balanced with the ``axil_clk`` registers.
Slew was repaired toward 110 ps but not checked against it. The sign-off
command, flat timing across both levels and LVS of the merged GDS were not
run.
