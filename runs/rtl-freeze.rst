RTL freeze
==========

The RTL is frozen at commit 0eef462: every file under rtl/ stays as that
commit has it. From then on an RTL change needs a reason from a report, a
review or a failing test, and its record under runs/ quotes that reason.

The last changes before the freeze were each called for by a line of a
sign-off, synthesis or placement report. They are listed below with that
line.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - report line that called for it
   * - e2141a3
     - scan-mode reset bypass through a cell wrapper (rtl/cell_test_mux.v)
       in the clock and reset unit
     - crossings of the top: ``axil_rst_n`` reached the register block's
       clock-gate enables, because synthesis merged the bypass multiplexer
       into a consensus gate
   * - e2141a3
     - the collector's arrival register loads every cycle, without a clock
       gate
     - routed top, setup -81 ps at
       ``u_collector.engine[0].u_arrive_gate.u_icg/ENA``
   * - e2141a3
     - the setup multiplier's row array declared ``[6:0]``
     - rtl check of the top, "47 registers differ ... only in the final
       netlist: top_q[0][7]"
   * - a5e700b
     - non-restoring divide in the propagation filter
     - synthesis, ``g_divide[7].weight_sum_q[1] -> g_divide[6].remainder_q[8]``
       at -68.5 ps; sign-off of 7b46aac, ``g_divide[6].remainder_q[6] ->
       g_divide[5].remainder_q[23]`` at -40.3 ps
   * - e2c0a61
     - filter products and numerator built by synthesis over three stages
       (filter latency 21, settle wait 26)
     - synthesis, ``product_carry_q -> numerator_q`` at -86.1 ps; routed
       engine, ``weight_q -> product_sum_q`` at -41.5 ps
   * - d8f32b8
     - the splat queue's count and room prepared for both head outcomes
     - synthesis with ideal clocks, ``head_valid -> room`` at -170.6 ps
   * - 271ae24
     - the distributor's per-engine header flag registered ahead of the
       round-robin pick
     - sign-off of 7b46aac, ``u_distributor.engine[4].read_ptr_q[1] ->
       u_distributor.header_state_q[0]`` at -72.5 ps

The filter change adds one cycle to the engine's tile, so the tile interval
is 11,775 cycles at one lane (engine bench), within the 13,200 cycles that
the specification allows. The engine's placed setup slack went from -7 ps to
+28.7 ps (runs/engine-rtl-timing.rst). The distributor change adds one cycle
before a waiting header is picked, and the top's bench and mutants passed on
it.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - die width x height
     - area
     - from
   * - engine
     - 294.84 x 147.42 um
     - 43,465 um2
     - 62% utilization at 2:1 (63.1% after routing)
   * - top
     - 906.71 x 352.08 um
     - 319,236 um2
     - two rows of three engines with 10 um channels and a 55 um spine

What was not run on the frozen RTL: the whole sign-off. Its last whole run
is that of 7b46aac (runs/signoff-whole.rst), before the filter, splat and
distributor changes.

Routed result of the frozen RTL
-------------------------------

``make final-engine final-top routed-engine routed-top THREADS=8`` on a clean
checkout of 0eef462 (run route-10 in runs/table.csv) gave:

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
   * - engine
     - +1.3 ps
     - +9.3 ps
   * - top
     - -9.2 ps
     - +9.2 ps

Both levels routed without router violations. The sign-off command has not
judged this build.
