Whole sign-off of both levels
=============================

``make signoff THREADS=8`` ran on a clean checkout of commit 7b46aac. It
synthesized, placed, routed and streamed the engine and then the top to GDS,
ran the whole ``signoff run`` at each level in both modes (func and shift)
at every corner, function group included, and then the project's own
four-state, scan shift and target checks. The run took 4 hours 7 minutes, of
which the build took 20 minutes, the engine's sign-off 41 minutes and the
top's sign-off 3 hours 6 minutes (its DRC windows alone 3 hours, on a machine
shared with other work).

The verdicts::

    SIGNOFF OPEN dpe_engine (not signed off): 25 passed; open: ir, slack,
    record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    SIGNOFF FAIL dpe_top (not signed off): 15 passed; failed: crossings, sdc,
    constrained, exceptions, goals; open: equiv, rtl, structure, ir, slack,
    clocks, electrical, levels, record; not applicable: lock, frozen,
    antenna, rebuilt, faults

``lock`` is N/A in this run because the checkout had no comparison folder
beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - setup slack, func SS
     - -40.3 ps (313 of 30,686 endpoints)
     - -72.5 ps (27 of 55,727 endpoints)
   * - hold slack, FF (func and shift)
     - +3.3 ps
     - +7.5 ps
   * - setup slack, shift SS
     - +1,493 ps
     - +379 ps
   * - coverage, lines and branches
     - 98.6%, 95.4%
     - 99.0%, 97.7%
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 96.7%, 90.0%
   * - static IR drop (limit)
     - 0.91% VDD, 0.84% VSS (0.4%)
     - 3.4% VDD, 3.6% VSS (1.6%)
   * - power at the workload
     - 165.6 mW
     - 1,010 mW with six engines
   * - die
     - 294.84 x 147.42 um, 63.1% utilization
     - 906.71 x 352.08 um
   * - synthesized cells, placed cells
     - 63,931, 81,309
     - 56,849, 99,086 (438,398 with the engines)
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - tile interval x lanes
     - 11,774 x 1
     - 11,774 x 1

Misses by class
---------------

Timing. The engine misses setup in the propagation filter's divide::

    fail setup/func/SS: -0.040312 ns, u_propagate.g_filter[0].u_filter.g_divide[6].remainder_q[6]$_DFF_P_/QN
    to u_propagate.g_filter[0].u_filter.g_divide[5].remainder_q[23]$_DFF_P_/D; 313 of 30686 endpoints miss

The top misses setup in the distributor's header pick, and its min_period
check carries the engine's own miss through the engine view::

    fail setup/func/SS: -0.072495 ns, u_distributor.engine[4].read_ptr_q[1]$_SDFFE_PP0P_/QN
    to u_distributor.header_state_q[0]$_SDFFE_PP0P_/D; 27 of 55727 endpoints miss
    fail min_period/func/SS: -0.041525 ns, u_engine0/core_clk

Equivalence and the RTL check of the top could not run::

    error run: [[inserted]] ports: u_engine*/scan_in* matches no port of the final netlist

Structure of the top::

    fail undriven: 40 undriven nets and pins not listed under [[allow]] what = "undriven":
    rebuffer5133.A, rebuffer5140.A, ... and 35 more

Electrical limits of the top, in every mode and corner::

    fail slew/func/SS: 7 pins over; worst s_axil_bresp[0] 0.219 ns (at most 0.16)

IR drop at both levels, above. The top's figure was taken over all 80 M9 pin
shapes, since the configuration gave no supply points.

Tool time-out. The constraint audit of the top's shift mode at SS had not
finished after 60 minutes, so ``sdc``, ``exceptions``, ``constrained`` and
``clocks`` could not judge (the func audit took 49 minutes)::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Stale pending rows. ``crossings`` and ``goals`` failed only on "nothing fails
under the pending row": the reset bypass of commit e2141a3 closed the
crossings, and the function group now gives the bench figure.

Mutant survivors, which the bars allow but which each need a better test or a
reason, are listed in runs/mutant-survivors.rst.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state simulation, engine and top
     - 6 passed and 10 passed, 0 failed
   * - scan shift simulation, both levels
     - did not run: it looked for the chain file of the placement run,
       which ``make signoff`` does not build
   * - targets (SLVT share, NoC stages, hold-buffer share)
     - passed: SLVT 14.4% engine, 13.0% top, 14.2% block; 520 NoC wires
       without fault; hold buffers 2.6% engine and 5.1% top

Fixes since
-----------

The stitch now puts the top's own flops after the last engine of each chain,
so the engines' scan inputs keep their synthesized drivers and the buffered
engine links stay driven (runs/top-layout-fixes.rst). Each constant AXI
response output has its own tie cell at its port. The top is fed at its bump
points in the drop analysis (runs/power-grid.rst). The distributor's header
flag is registered and the engine's filter and splat paths are shortened
(runs/rtl-freeze.rst). The top's time-out is tripled with ``patience = 3``.
The scan shift simulation reads the chains of the routed layout.
