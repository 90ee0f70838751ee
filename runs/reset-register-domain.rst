Register reset while the divider is held
========================================

Two faults were found at the ports of the laid-out top, both in the reset
scheme, and were mended together so that the top is laid out once for both.

Faults
------

The divider that makes ``axil_clk`` is held while ``core_rst_n`` and
``axil_rst_n`` are both low. The register domain's synchronizer and its ready
and logic stages ran on ``axil_clk``, so a register reset asserted with or
after the core reset did not act until the divider ran again, and the
synchronizer still held its ones from before. The readies stayed up through
the reset, and after the release they were up for two edges, fell, and rose
again at the ninth. A write taken in those two edges was dropped by the late
logic reset. From power-up with every reset low, the readies, ``bvalid``,
``rvalid`` and ``irq`` were unknown in four-state simulation through the
reset and after the release.

In the collector, ``m_axis_tvalid`` was still 1 at the edge at which the core
logic reset arrived. A last beat taken at that edge left the port, but the
reset branch cleared ``tile_done``, so ``TILES_OUT`` missed the tile.

Fix
---

``dpe_clk_rst`` now runs the register domain's synchronizer and both stages
on ``core_clk``. The stages step only at a ``core_clk`` edge at which
``axil_clk`` rises, or, while the divider is held, at an edge after which it
does not rise at the next one. The divider now starts one cycle behind its
synchronizer, which gives that look-ahead. The ready stage waits for the
first ``axil_clk`` edge after the divider was held, so the ready registers are
cleared, and the logic stage then holds the register file in reset for two
more edges. ``dpe_regs`` gates ``bvalid``, ``rvalid`` and ``irq`` with the
ready stage, as the readies were. The collector gates ``m_axis_tvalid`` with
a copy of the core ready stage of its own, so it falls a cycle before the
logic reset. The paths from the two register reset stages into the register domain
and its ports are two-cycle paths in the functional constraints.

Those paths were first named by the stages' clock pins. The scan swap renames
the stage registers after the constraints are read, so the flow dropped both
exceptions (STA-3294) and the placed top read -331.6 ps on the paths from the
ready stage to the AXI4-Lite outputs. They are now named through the
functional inputs of the stages' bypass cells.

The stages first read ``divider_q`` itself as data, so the divider's output
fed both the ``axil_clk`` buffer and logic. They now read
``axil_rise_next_q``, a register that toggles beside the divider from the
same reset, and the divider's output is a clock net alone.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - RTL and constraints
     - placed setup, ideal clocks
     - tree step, ``core_clk``
   * - 1
     - stages named by clock pins (exceptions dropped)
     - -331.6 ps
     - not reached
   * - 2
     - stages named through the bypass cells
     - -140.5 ps (setup multiplier, 320 ends)
     - 63 levels, latency 1,070 to 1,345 ps, a leaf slew of 2,056 ps
   * - 3
     - and the divider's phase copy
     - +0.7 ps, hold +3.7 ps
     - 75 levels, latency 1,084 to 1,462 ps, a leaf slew of 2,159 ps

   * - 4
     - views of the routed engine
     - (not rerun)
     - 18 levels, latency 365 to 614 ps, slew 60 ps; setup -92.4 ps after
       the tree, from ``u_clk_rst.core_port_q`` to ``s_axis_tready``

The placed figures of runs 2 and 3 differ in the setup multiplier, which the
phase copy does not touch, so the change from -140.5 to +0.7 ps is the
variation of placement between two netlists and not a fix. Both tree steps
were wrong for a reason outside the design: ``make place-top`` had written
the engine's views again from its placed layout, as CI does for the placed
top, and ``make final-top`` then built the routed top on views whose clock
pin carried the engine's unbuilt tree. With the views written again from the
routed engine (``make abstract ABSTRACT_STAGE=6_final``, as ``make
signoff-a0`` has them), the routed top was built from synthesis on.

Run 4 then missed setup at one port. The port copy of the core ready stage
that lowers ``s_axis_tready`` and ``s_axis_dest_ready`` also lowered
``m_axis_tvalid``, whose ports stand apart from the input ports, and was placed
between the two. ``m_axis_tvalid`` now has a copy of its own
(``u_clk_rst.core_out_q``), fenced with the collector's output registers
under the ``m_axis`` ports, and the collector's valid register is named
``m_axis_tvalid_q``, so that the same fence holds it.

Tests
-----

The top testbench gained ``reset_together``, ``reset_overlap`` and
``tiles_reset``, which run as one bench entry, and two monitors that hold the
register port to 0 from the fourth core edge of a register reset and
``m_axis_tvalid`` to 0 from the third edge of a core reset. The four-state
check watches the register port from the fourth core edge of the power-up
reset. ``make reset-unit`` runs the reset unit and register file alone through
57 reset sequences and asserts the stage timing that the two-cycle paths rest
on.

.. list-table::
   :header-rows: 1

   * - test
     - RTL before the fix (49d9bd8)
     - fixed RTL
   * - ``reset_together``
     - fails: awready, wready and irq at 1 five core edges into the register
       reset; all 31 sequences fail, CONFIDENCE keeps 0x40001000
     - passes, readies up at the second ``axil_clk_out`` edge in simulation
   * - ``reset_overlap``
     - fails: all 25 sequences, readies late (5 to 8 edges) in 12, the write
       lost in 10
     - passes
   * - ``tiles_reset``
     - fails: ``TILES_OUT reads 5, but 6 last beats left m_axis`` (beat taken
       at edge 5)
     - passes: beats at edges 0 to 3 are taken and counted, none after
   * - ``make xcheck-top``
     - 8 passed, 2 failed: the six register outputs unknown from cycle 5
       until cycle 18 to 26
     - 10 passed, 0 failed
   * - ``make reset-unit``
     - fails, 843 failures: register outputs unknown or high in reset
     - passes: 57 sequences, 226 stage changes, 0 failures
   * - ``make reset-unit RESET_UNIT_ARGS=+define+BAD_STEP``
     -
     - fails as it should: 82 failures, the first ``a register reset stage
       changed at core edge 25 and axil_clk rose at the next``

The existing tests ``reset_core``, ``reset_axil``, ``registers`` and
``commit`` pass on the fixed RTL. With the new monitors, ``reset_axil`` and
``reset_core`` fail on the RTL before the fix (awready still 1 five core
edges into the register reset, ``m_axis_tvalid`` still 1 at the third edge of
a core reset). In simulation the stages and ``axil_clk`` change in the same
time step, so the register domain sees a stage's new value one edge earlier
than the hardware does, and the readies come up one ``axil_clk_out`` edge
earlier than the three of the hardware.

Not covered: the bench does not vary the divider's phase at the fall of the
reset, ``noc_rst_n`` on its own against the others, or the core reset's
length in ``tiles_reset``, and it always has a write waiting when it checks
the readies' rise.

Placed slack step
-----------------

The CI step that checks the placed top fell back to signoff/pending for any
failure. It now fails on an illegal placement, an open supply or setup slack
below -37 ps. Copies of a placed summary gave:

.. list-table::
   :header-rows: 1

   * - summary
     - result
   * - -26.1 ps, placement and supply ok
     - passes
   * - -41.0 ps
     - fails: ``setup slack -41.0 ps, allowed -37 ps before the clock tree``
   * - without ``supply ok``
     - fails: ``supply not connected``
   * - without ``placement ok``
     - fails: ``placement not legal``
   * - without a slack line
     - fails: ``no setup_slack_ps line``

Sign-off and checks of the new layouts
--------------------------------------

The A0 engine, rebuilt from the unchanged RTL, matches release 1.0's
``final.def`` (3fff9a47) and says SIGNOFF PASS with 28 checks (setup +6.2 ps,
hold +10.3 ps, IR 0.368%). The routed top of 3200fb2 came out of the flow at
setup +19.7 ps and hold +12.2 ps after three rounds of routed repair, with
no router violation. Its whole sign-off gave::

    figures: ... setup_slack_ns=0.019704 hold_slack_ns=0.012185 ...
    SIGNOFF FAIL dpe_top (not signed off): 27 passed; failed: exceptions; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run took 3 hours 31 minutes, of which DRC on 656 of the die's 3,276
windows took most, beside the builds of the ECO and of CI.

The exceptions check failed on the two multicycle paths of the register reset
stages::

    fail paths: 2 of 13 exceptions match no path in any mode: set_multicycle_path at constraints/dpe_top.func.sdc:77, set_multicycle_path at constraints/dpe_top.func.sdc:78

The same sign-off applies them: its setup report at SS times
``u_clk_rst.axil_ready_q`` to ``s_axil_arready`` from the ``core_clk`` edge
at 0.7407 ns to the ``axil_clk_out`` edge at 2.2221 ns. A copy of the check's
own session, stopped before the exceptions are applied, found 1,424 paths
through the ready stage's bypass pin and 12 from ``core_clk`` to ``axil_clk_out``,
and none once ``-from core_clk`` was added to the first query, which is how
the two exceptions are written. The check is listed as a 'tool:' row; the
exceptions were not rewritten, since the layout was built with them. They
were rewritten without ``-from`` later, and the check then passed
(runs/ci-placed-slack-exceptions.rst).

The mutants left four alive at the top (23, 26, 92, 104). Mutant 26 inverts
the reset of ``axil_rise_next_q``, so that the register reset stages step at
every core edge. Simulation hides it, because the register domain samples
the stages in the time step in which they change. The top bench now checks
at the ports that no AXI4-Lite ready, valid or ``irq`` changes one core cycle
before a rising edge of ``axil_clk_out``. The RTL with that mutant fails
``reset_together`` at core cycle 2212, and the mended RTL passes every top
test.

Flat timing of the A0 layouts meets setup (+5.2 ps at SS, inside the
engines), hold (+10.3 ps at FF) and shift mode, but the routed ``core_clk``
tree misses its balance at SS::

    core_clk_insertion_top            611.7  ok    reported, mean of 26038 registers
    core_clk_insertion_u_engine0      598.7  ok    reported, mean of 14599 registers
    core_clk_insertion_u_engine2      639.7  ok    reported, mean of 14599 registers
    core_clk_insertion_u_engine5      639.8  ok    reported, mean of 14599 registers
    core_clk_balance_ps                41.1  FAIL  at most 37.0, between group means

The tree step's estimate had put the six engine pins within 13.2 ps. The east
column's pins came out late once the trunk was routed, and the routed repair
does not touch the tree. At FF the balance is 19.5 ps. The flat IR analysis
gives release 1.0's figures to the 0.01 mV.

``make ci`` on a clean clone of 679e01e was stopped during the routed top.
Of its 23 steps 21 passed. slack-top failed at -49.4 ps, on the setup
multiplier's final adder (``lower_q[32]`` to ``product[41]``, eight full
adders), and early-top failed on the exceptions check before its 'tool:' row
was listed.

B0
--

The B0 engine's ECO gave release 1.0's layout again (d06d509e). The top's ECO
first stopped on an unrouted net. The threshold swap, held to the cell
footprint, had taken ``rebuffer19210`` from BUFx4f to BUFx5, whose input pin
its old wire no longer reached. The ECO now routes again the nets of every
cell that the swap changed other than in threshold voltage; it routed two
and ended at setup +19.1 ps and hold +7.2 ps, with 68 pins over the 110 ps
slew limit, the north input wires as in release 1.0. ``make eco-checks``
passes at both levels (largest move 1.512 um at the top, added cells 0.53%,
hold buffers 2.76%). The equivalence check proves both B0 netlists equivalent to A0's.
Flat timing of B0 meets setup (+19.9 ps at SS), hold (+5.3 ps at FF with
B0's 10 ps uncertainty) and shift mode, and misses the core_clk balance by
the same tree (41.3 ps). The B0 top's partial sign-off, ``signoff run
signoff/dpe_top_b0.toml --only slack,electrical,frozen``, gave::

    PASS  frozen       5 of 5 items passed, 442 s
    OPEN  electrical   9 of 13 items passed, 847 s
            fail slew/func/SS: 63 pins over; worst load_slew27046/A 0.142 ns (at most 0.11), load_slew36737/A 0.1323 ns (at most 0.11)
    PASS  slack        36 of 36 items passed, 855 s
    figures: period_ns=0.7407 setup_slack_ns=0.020055 hold_slack_ns=0.007185

The whole B0 sign-offs were not run on these layouts, so the flat IR
analysis of B0, which reads the B0 top sign-off's power report, was not run
either.
