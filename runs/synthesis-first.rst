First synthesis of both levels
==============================

Both levels were synthesized at the SS corner from the first RTL that
compiled, with ``make synth-engine`` and ``make synth-top``. The top was built
with the six engines as black boxes, because no engine view existed yet. The
slack figures are those of the synthesis estimate (FLOW-040), which counts
wires, buffers and a clock tree. Its ideal-clock ``report_checks`` is more
pessimistic and is given beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - planned cells
     - flip-flops
     - cell area (um2)
     - macro area (um2)
     - SLVT share
     - worst slack, estimate (ps)
     - worst slack, report_checks (ps)
   * - ``dpe_engine``
     - 86,671
     - 47,000
     - 17,890
     - 12,818
     - 14,293 (21 macros)
     - 13.0%
     - -146
     - -300
   * - ``dpe_top``
     - 54,694
     - 28,000
     - 25,781
     - 10,759
     - (engines not counted)
     - 5.4%
     - +4
     - -154

Both levels stay under 1.5 times the cell counts of their limits files, but
the engine is 1.8 times and the top 2 times the plan. At the top, the
distributor's six 10-beat input buffers of 256 bits hold 15,360 flip-flops on
their own (2,684 per engine with their control), so the planned 28,000 cells
cannot hold. The engine floorplan must be sized from these figures.

Port timing before the clock tree
---------------------------------

The first top run missed core_clk by 170 ps and the AXI4-Lite clock by 156 ps,
and synthesis declared the clock out of reach (FLOW-042), which relaxes every
path of that clock::

    Note: [FLOW-040] 54512 cells, 25781 of them registers, area 10782.7; the clock of 741 ps
    is missed by 170 ps, at core_clk, axil_clk_out by 198 ps, axil_clk by 123 ps
    Note: [FLOW-046] the latest path runs from s_axis_tdest[2] to u_distributor.engine[5].dest_ready_q

There were two causes. Synthesis adds the estimated tree depth to every input
delay on a real clock, while the budgets count from the mean clock arrival at
the registers. The synthesis script now sets the clock latency to zero after
reading the SDC, so that the ports are timed as sign-off times them. The reset
bounds were also written from the reset ports to every endpoint, and synthesis
does not carry the scan_mode case value through the reset bypass, so it timed
``axil_rst_n`` through to ``s_axil_wready``. The bounds now end at the first
synchronizer stages.

.. list-table::
   :header-rows: 1

   * - run
     - engine, estimate (ps)
     - top, estimate (ps)
   * - tree depth on ports, resets to every endpoint, medium effort
     - -110
     - -170 (out of reach)
   * - ideal clocks at ports, resets to first stages, medium effort
     - -197 (out of reach)
     - +1
   * - the same, high effort
     - -146
     - +4

Paths of concern
----------------

The engine misses in three places, all single-cycle arithmetic at SS.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - logic
     - slack (ps)
   * - ``u_propagate.g_filter[1].u_filter.weight_q[86]``
     - ``u_propagate.g_filter[1].u_filter.product_q[155]``
     - 22 x 17 bit product of weight and depth in one stage, behind a weight
       register that drives 14 pins
     - -146
   * - ``g_lane[0].u_lane.first_x_q[5]``
     - ``g_lane[0].u_lane.g_divide[4].remainder_x_q[52]``
     - first perspective-divide step, a 53-bit subtract that selects the whole
       remainder
     - -145
   * - ``u_propagate.g_filter[0].u_filter.g_divide[12].weight_sum_q[0]``
     - ``u_propagate.g_filter[0].u_filter.g_divide[11].remainder_q[20]``
     - one normalize-divide step, a 42-bit subtract that selects the whole
       remainder (built as a ripple of FAx1 cells in the medium-effort run)
     - -197 at medium effort

The product wants two stages, as a 16 x 32 product does. The divide steps want
their subtract split, or the compare taken from the upper bits a stage early.
At the top, the setup multiplier (``u_setup.u_multiplier.partial1_q``) and the
collector's output select (``u_collector.m_axis_tdata``) meet with 4 to 6 ps
by the estimate, which leaves no room for placement.

Not checked
-----------

The runs did not place either level, so wire loads are estimates, and the
engines at the top were timed without a view. Equivalence of the engine netlist with its RTL was proved by ``make
equiv-engine`` (EQUIVALENT, 16 s).
