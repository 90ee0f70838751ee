First sign-off run of the top
=============================

The top of commit 00511f3 (routed top ``route-6`` of ``top-route.rst``, before
the scan order along the tree) was judged with ``signoff run
signoff/dpe_top.toml --only logic,timing,layout,project``, on four threads.
The function group (bench, gate simulation, coverage, mutants) and the decks
(DRC, LVS) were left out of this run to fit the time; the benches, coverage
and mutants pass in CI. Its results, check by check:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - first line of the failure
   * - size, placement, grid, macros, parasitics, corners, power, routing
     - PASS
     -
   * - structure
     - FAIL
     - 40 undriven rebuffer inputs; constant AXI4-Lite responses and unread
       low address bits (now allowed with their reason)
   * - crossings
     - FAIL
     - ``axil_rst_n`` reaches the register block's clock-gate enables and
       the first reset stage feeds more than the next stage; ``scan_in``
       matches no crossing entry
   * - equiv
     - FAIL
     - 34 of 474 engine inputs differ: the engines' ``scan_in`` pins, which
       the layout stitches
   * - rtl
     - FAIL
     - 47 of 27,613 registers differ from the RTL, all in the setup
       multiplier's partial products (``u_setup.u_multiplier.partial_q``)
   * - electrical
     - FAIL
     - slew 385 ps at ``s_axil_bresp``, driven by tie cells with no buffer
   * - slack
     - OPEN
     - setup -81 ps (a collector clock-gate enable), hold -33 ps at FF,
       shift-mode output setup from ``noc_rst_n`` to ``noc_in_ready``
       through the bypassed synchronizer, shift-mode hold at the reset
       synchronizers' inputs
   * - ir
     - FAIL
     - 3.42% on VDD and 3.64% on VSS against 1.6%, worst at ``u_engine4``
   * - clocks
     - FAIL
     - port registers spread 45 ps from the mean (limit 37 ps) at
       ``m_axis_tvalid``; in shift mode the divider register is 405 ps early
   * - sdc, constrained, exceptions
     - PASS
     -
   * - levels
     - FAIL
     - the engine's own run says FAIL
   * - goals, record
     - ERROR
     - the run measured no bench figure (function group left out); no
       ``runs/signoff.csv`` row yet

The verdict::

    SIGNOFF FAIL dpe_top (not signed off): 11 passed; failed: equiv, rtl,
    structure, crossings, ir, clocks, electrical, levels, goals, record;
    open: slack; not run: design, bench, coverage, mutants, gatesim, drc, lvs

Power at the workload was 1,010 mW for the top with its six engines.

The multiplier's register mismatch is the most serious: the flow's own
equivalence check proved the synthesized top equal to the RTL, so either the
synthesis or the check's reading of the multiplier differs, and the random
runs behind signoff's ``rtl`` check found a difference. It is not explained
yet. The IR drop needs the bump and strap plan of the top to be redone; the
drop at the top adds to the engine's own 0.9%. The undriven rebuffer inputs
come from the repair after the tree and need a look at the repair's
``remove_buffers`` and the restitch.
