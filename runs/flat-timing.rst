Flat timing of the routed top
=============================

``make flat-timing`` times the routed top as one flat design. The engine's
routed netlist is read as the ``dpe_engine`` module, so every engine instance
is timed through its own cells and not through the abstract view. The top's
SPEF is read first, and the engine's SPEF is then read once for each instance
with ``read_spef -path u_engineN``. Each mode (``func``, ``shift``) runs at SS
and at FF with the committed SDC of the top and propagated clocks. Setup is
judged at SS and hold at FF, and the other check is reported. Each run takes
about a minute and a quarter, so the four runs take about five minutes and the
target is not a CI step. The tool that runs the script is named in
``tools/README.rst``.

Each run writes ``build/dpe_top/flat/MODE-CORNER/`` with ``summary.txt`` (one
line a figure, with its state and the bound it is held to), ``paths.txt``
(five worst paths of each group) and ``unannotated.txt``. A run fails on any
failed figure, on a missing input file, on an engine instance that is not the
module, and on a loaded net without parasitics.

Clock tree figures
------------------

The tree figures are taken in ``func`` mode only, where the divider and the
synchronized clocks are in use. Every insertion is the late rising arrival at a
clock pin, and SRAMs count as registers only in the SRAM lead.

.. list-table::
   :header-rows: 1

   * - figure
     - what it measures
     - bound
   * - ``core_clk_balance_ps``
     - spread of the mean insertion of the top's own registers and of each
       engine's registers, the engines' own insertion counted
     - at most 30 ps, the skew bound that both levels give the tree builder
   * - ``core_clk_skew_ps``, ``core_clk_insertion_*``
     - spread over every register of the block, and each group's mean
     - reported
   * - ``sram_lead_u_engineN``
     - mean insertion of the registers that drive an SRAM input, less the mean
       insertion of the SRAM clock pins, in each engine
     - 20 to 40 ps, for the 30 ps lead of the plan
   * - ``axil_clk_skew_ps``
     - spread over the ``axil_clk`` registers
     - at most 30 ps
   * - ``axil_clk_out_offset_ps``
     - clock arrival at the ``axil_clk_out`` port, less the mean of the
       ``axil_clk`` registers
     - within 30 ps either way
   * - ``noc_clk_balance_ps``
     - spread of the mean insertion of the three stage clusters
     - at most 30 ps
   * - ``noc_clk_east_late_ps``
     - mean of stage 3 (east) less the earlier of stages 1 and 2
     - at most 5 ps, the hold uncertainty of the SDC

Run on the routed build of 7b46aac
----------------------------------

The build was the routed engine and top of commit 7b46aac, with its
``6_final.spef`` at both levels. The command was::

    make -k flat-timing THREADS=2

The figures below come from ``build/dpe_top/flat/*/summary.txt`` and the log
``build/flat-timing.log``. The four runs ended as follows.

.. list-table::
   :header-rows: 1

   * - run
     - judged slack
     - other slack
     - result
   * - func at SS
     - setup -108.6 ps, TNS -33,862 ps
     - hold 12.4 ps
     - failed on the tree bounds
   * - func at FF
     - hold 3.4 ps
     - setup 148.1 ps
     - failed on the tree bounds
   * - shift at SS
     - setup 385.6 ps
     - hold 12.4 ps
     - passed
   * - shift at FF
     - hold 3.4 ps
     - setup 1400.3 ps
     - passed

The worst setup path lies inside every engine, from
``u_propagate.g_filter[0].u_filter.range_q[21]`` to ``weight_q[109]``::

                      532.3  532.3   clock network delay (propagated)
                      466.8 1207.5   clock network delay (propagated)
                       39.0 1224.5   clock reconvergence pessimism
                            -108.6   slack (VIOLATED)

The engine's own routed timing gives -41.5 ps as its worst slack
(``build/dpe_engine/final_paths.txt``, from another register of the same
filter), so the flat top is 67 ps worse inside the engine. The launch clock
arrives 65.5 ps after the capture clock, of which 39.0 ps comes back as common
path. Where the rest comes from was not traced. Negative slack does not fail
the run while ``signoff/pending`` lists ``dpe_top:slack``.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
     - bound
   * - core_clk insertion, top registers
     - 575.0
     - 381.4
     - reported
   * - core_clk insertion, engines 0 to 5
     - 534.1, 507.3, 515.7, 532.1, 507.5, 515.7
     - 364.9, 334.7, 342.8, 363.0, 334.8, 342.8
     - reported
   * - core_clk skew, every register
     - 406.9
     - 272.8
     - reported
   * - core_clk balance
     - 67.7 (fails)
     - 46.7 (fails)
     - at most 30
   * - SRAM lead, each engine
     - 62.2 (fails)
     - 37.9
     - 20 to 40
   * - axil_clk insertion
     - 603.8
     - 358.8
     - reported
   * - axil_clk skew
     - 11.2
     - 11.3
     - at most 30
   * - axil_clk_out offset
     - 73.5 (fails)
     - 52.6 (fails)
     - within 30
   * - noc_clk insertion, stages 1, 2, 3
     - 461.2, 478.9, 441.6
     - 305.6, 309.2, 290.7
     - reported
   * - noc_clk skew, stage registers
     - 57.1
     - 28.3
     - reported
   * - noc_clk balance
     - 37.3 (fails)
     - 18.5
     - at most 30
   * - noc_clk east cluster lateness
     - -19.6
     - -14.9
     - at most 5

The core tree is not balanced to the engines. The top's registers are reached
41 to 68 ps after the engines' registers at SS, and the engines split into
two sets (0 and 3 near 533 ps, the other four between 507 and 516 ps). The SRAM lead is
the same in all six engines, since it lies inside the engine, and is twice the
planned 30 ps at SS. ``axil_clk_out`` leaves 73.5 ps after the mean of its
registers. The east NoC cluster is early, not late, but stage 2 is 37 ps after
stage 3 at SS, which is over the trunk bound.

Annotation
----------

Each run reports 1,697 drivers without parasitics, and every one of them
drives a net with no other pin. They are outputs that the repair left
unconnected (1,189 ``rebuffer*`` and 184 ``load_slew*`` buffers, and 321
unused ``CON`` and ``SN`` pins of adders, and three input buffers), 1,391 in the top and 51 in each
engine, which the extraction does not write. ``unannotated.txt`` lists each with ``loaded`` or
``unloaded``, and only loaded ones count against the bound of 10.

Failure on a bad input
----------------------

``FLAT_CORRUPT=spef`` reads no SPEF for ``u_engine5``. Shift at SS, which
passes otherwise, then failed (``build/flat-corrupt.log``)::

    make flat-timing-shift-slow THREADS=2 FLAT_CORRUPT=spef

    corrupt: no parasitics for u_engine5
    89659 unannotated drivers, 1697 of them with no load
    unannotated_drivers               87962  FAIL  at most 10 with a load
    flat timing failed: unannotated_drivers
    make: *** [Makefile:282: flat-timing-shift-slow] Error 1

Not checked
-----------

- The tree figures are not taken in ``shift`` mode, and the typical corner is
  not run.
- The SRAM lead compares means, so a single SRAM whose drivers sit on an early
  branch can still lack hold margin. The hold slack at FF (3.4 ps) covers the
  SRAM inputs, since they are timed in the same run.
- The engine's SPEF was extracted in the engine's own layout, so the top's M7
  wires over the middle engine are not seen by the engine's nets.
- The script uses OpenROAD's commands, but ``openroad`` itself stops at
  ``read_verilog`` with ORD-2010, because it links no netlist without a
  technology LEF. With the LEF read first, the router's timer linked the top so
  that ``get_cells u_engine*`` matched every cell of the engines, and the run
  stopped. The script therefore reads no LEF, and no figure here was compared
  with ``openroad``.
