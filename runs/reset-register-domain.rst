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
