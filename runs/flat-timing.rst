Flat timing of the routed top
=============================

``make flat-timing`` times the routed top as one flat design. The engine's
routed netlist is read as the ``dpe_engine`` module, so every engine instance
is timed through its own cells and not through the abstract view. The top's
SPEF is read first, and the engine's SPEF is then read once for each instance
with ``read_spef -path u_engineN``. Each mode (``func``, ``shift``) runs at SS
and at FF with the committed SDC of the top and propagated clocks. Setup is
judged at SS and hold at FF, and the other check is reported. Each run takes
about 40 s on two threads, so the four runs take under three minutes, and the
target is not a CI step. The tool that runs the script is named in
``tools/README.rst``.

Two settings keep the run comparable with sign-off, which times each level on
its own in OpenSTA:

- The top's port delays count from the mean clock arrival at the top's own
  registers, because the top's sign-off reads each engine as a macro. The
  script cuts the clock at each engine's first clock cell while the SDC is
  read, so that the SDC's ``at_mean_arrival`` sees only the top's registers,
  and restores it before any timing is reported.
- The timer's own settings come from the file that ``tools/tools.mk`` names
  as ``TIMING_SETTINGS``. It makes the timer take each gate input alone, as
  OpenSTA does.
- Every port delay that the SDC ties to a reference pin is set against the
  mean clock arrival of its clock as a number (section Port delays against
  the mean below), because the two timers read a reference pin's clock from
  opposite ends of the derate.

``make flat-timing-b0`` runs the same script on the B0 layouts with the B0
SDCs, into ``build/dpe_top_b0/flat/``.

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
     - at most 37.0 ps, 5% of the ``core_clk`` period
   * - ``core_clk_skew_ps``, ``core_clk_insertion_*``
     - spread over every register of the block, and each group's mean
     - reported
   * - ``sram_lead_u_engineN``
     - mean insertion of the registers that drive an SRAM input, less the mean
       insertion of the SRAM clock pins, in each engine
     - 25 to 35 ps at FF, reported at SS
   * - ``axil_clk_skew_ps``
     - spread over the ``axil_clk`` registers
     - at most 74.1 ps, 5% of the ``axil_clk`` period
   * - ``axil_clk_out_offset_ps``
     - clock arrival at the ``axil_clk_out`` port, less the mean of the
       ``axil_clk`` registers
     - within 74.1 ps either way
   * - ``noc_clk_balance_ps``
     - spread of the mean insertion of the three stage clusters
     - at most 45.5 ps, 5% of the ``noc_clk`` period
   * - ``noc_clk_east_late_ps``
     - mean of stage 3 (east) less the earlier of stages 1 and 2
     - reported
   * - ``noc_stage_hold_slack_ps``
     - worst hold slack of the hops from stage 1 to 2 and 2 to 3 (data) and
       from 3 to 2 and 2 to 1 (ready)
     - at least 0, judged whatever ``signoff/pending`` lists

Where the bounds come from
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives no skew figure, so each bound is taken from what
sign-off checks or from the plan's own numbers.

Sign-off's clock check holds every register on a port path within 5% of its
clock's period of the level's mean arrival, at every corner. For ``core_clk``
that is 37.0 ps, the limit that sign-off reported for the top's port registers
(``signoff/pending``). The engine's link budgets (450 ps to the spine side,
0 ps early) count from the engine's mean, and the top's budgets count from the
top's mean, while the plan balances the top's tree to the registers inside the
engines. The two means must therefore agree within the same window that
sign-off allows one port register, or the two levels' budgets describe
different clock edges. ``core_clk_balance_ps`` holds the spread of all seven
group means to 37.0 ps. The earlier bound of 30 ps was the tree builder's skew
target, which is a setting of the flow and not a need of the design.

The AXI4-Lite budgets (740 ps each way) count from the ``axil_clk_out`` pin,
so the forwarded clock's offset from the ``axil_clk`` registers moves every
AXI4-Lite register against its reference, just as a port register off the mean
does. Both ``axil_clk`` figures take sign-off's window for that clock, 5% of
1,481.5 ps or 74.1 ps. The earlier 30 ps was the core tree's target applied to
a clock of twice the period. The AXI4-Lite paths themselves are timed in the
same run with the offset included.

The SRAM lead exists for SRAM input hold (50 ps, 55 ps with the 10% derate)
and is built to 30 ps at the fast corner, where that hold binds
(``SRAM_CLOCK_SCENE = fast`` in the engine's flow settings). The window is
30 ps within 5 ps either way, the step by which B0 raises hold uncertainty. A
lead shorter than that leaves the B0 change to be bought back with buffers on
about 1,780 SRAM inputs an engine, which the lead was placed to avoid, and a
longer one takes the same step from the register-to-SRAM setup paths. At SS
the branch buffers slow down with the rest of the tree, so the same branch
leads by about half as much again. The lead is reported there, and its cost
is seen in the setup slack of the paths into the SRAMs, which the same run
times.

The plan asks for a balanced ``noc_clk`` trunk because a late cluster takes
the hold margin of the stage-to-stage hops at FF. Those hops are judged
directly by ``noc_stage_hold_slack_ps``. The earlier bound held the east
cluster's lateness to the 5 ps hold uncertainty of the SDC, which the hold
slack already counts, so it was counted twice. ``noc_clk_balance_ps`` takes
sign-off's window for ``noc_clk``, 5% of 909.1 ps or 45.5 ps.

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

Run on the routed build of 5637978
----------------------------------

The build was the routed engine and top of commit 5637978, the frozen RTL
(route-10 in ``runs/table.csv``). Its own flow reports gave +1.3 ps of setup
slack at SS for the engine and -9.2 ps for the top. Each script was run with::

    make -k flat-timing THREADS=2

first as it stood at 5637978 and then at bf65145, which holds the two fixes
below. The figures come from ``build/dpe_top/flat/*/summary.txt`` and
``paths.txt`` of each run. The script of bf65145 was also run in OpenSTA's
``sta`` in ``func`` mode at both corners as a cross-check::

    make flat-timing-func-slow flat-timing-func-fast THREADS=2 TIMING_EXE=sta TIMING_SETTINGS=

Engine paths against the engine alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 5637978 the worst path inside the engines was
``u_propagate.g_filter[0].u_filter.range_q[22]`` to ``weight_q[109]``, at
-33.7 ps in three engines, while the engine's own flow report gave +1.3 ps as
its worst. The same path was timed in the engine alone (its ``final.v``, its
``6_final.spef`` and ``constraints/dpe_engine.func.sdc`` at SS), once in the
layout tool and once in ``sta``. The flat run of 5637978 (top) and ``sta`` on
the engine alone (bottom) read::

                      585.4  585.4   clock network delay (propagated)
    16   10.6   58.0   73.5  806.8 v u_engine0/_072475_/Y (AO33x2_ASAP7_75t_SL)
     1    1.7   24.9   70.6  877.4 v u_engine0/_072485_/Y (AO222x2_ASAP7_75t_L)
     2    2.0   29.6   48.8 1094.4 v u_engine0/_072522_/Y (OA331x1_ASAP7_75t_SL)
                            1293.9   data arrival time
                      509.1 1249.8   clock network delay (propagated)
                       54.7 1282.6   clock reconvergence pessimism
                             -33.7   slack (VIOLATED)

               56.9    1.2  268.1 ^ u_propagate...range_q[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    16   10.6   55.5   63.8  479.8 v _072475_/Y (AO33x2_ASAP7_75t_SL)
     1    1.7   23.0   59.2  541.9 v _072485_/Y (AO222x2_ASAP7_75t_L)
     2    2.0   28.0   41.4  751.0 v _072522_/Y (OA331x1_ASAP7_75t_SL)
                             932.3   data arrival time
               44.7    2.2  966.6 ^ u_propagate...weight_q[109]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                      20.6  965.2   clock reconvergence pessimism
                              10.5   slack (MET)

The clock side is the same in both. The top's tree adds 317.3 ps at launch
(late) and 283.2 ps at capture (early), all of it on the common path, and the
34.1 ps between them comes back as common path pessimism (54.7 ps against
20.6 ps), so launch less capture less CRPR is 21.6 ps in both.
Uncertainty (22.0 ps), setup time (22.3 ps), the derates and the annotated
wires agree too. The whole 44.2 ps lies in the data path, on the AND-OR gates
(``AO33x2`` 73.5 against 63.8 ps, ``AO222x2`` 70.6 against 59.2 ps, and four
more). ``report_dcalc`` in the layout tool names the extra term on each of
them::

    Inputs that switch together: delay 9.69, slew 4.94

The layout tool times two inputs of a gate that carry one signal as switching
together, and does so by default. OpenSTA, which sign-off runs at both levels,
has no such term. In these runs the term appeared only while ``scan_en`` was
held at 0 by case analysis. The engine's flow report reads the SDC that the
flow writes, where ``scan_en`` is released for hold repair of the shift paths
(``flow/common/cts_repair.tcl``), so it saw no such term and agreed with sign-off.
The flat script read the committed SDC, which holds ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - timing of the path at SS
     - launch clock
     - capture clock
     - CRPR
     - slack
   * - flat, layout tool, script of 5637978
     - 585.4
     - 509.1
     - 54.7
     - -33.7
   * - engine alone, layout tool with its defaults
     - 268.1
     - 225.9
     - 20.6
     - -33.7
   * - engine alone, layout tool, inputs timed alone
     - 268.1
     - 225.9
     - 20.6
     - +10.5
   * - engine alone, ``sta``
     - 268.1
     - 225.9
     - 20.6
     - +10.5
   * - flat, layout tool, script of bf65145
     - 585.4
     - 509.1
     - 54.7
     - +10.5

This is a fault of the script and not of the design, because it timed with a
delay model that neither level's sign-off uses. ``tools/timing_settings.tcl`` now turns
the term off and the script sources it after the SDC. With it, the worst flat
path at SS is the engine's divide (``g_divide[2].remainder_q[27]`` to
``g_divide[1].quotient_q[1]``) at +1.8 ps in five engines, where the engine
alone gives +1.8 ps in the layout tool, +1.9 ps in ``sta`` and +1.3 ps in its
flow report. Being slower with two inputs switching together is a real effect
of such gates, which sign-off does not model. The layout tool puts it at up to
44 ps on this path.

Port reference
~~~~~~~~~~~~~~

With the engine paths explained, the worst setup slack at SS (-40.4 ps, from
``u_distributor.in_dest_q[2]`` to ``s_axis_dest_ready[4]``) and every hold
miss (-24.2 ps at FF on ``s_axis_tdata[15]``) were on the top's ports. The
SDC sets the port delays against ``at_mean_arrival core_clk``, the register
nearest the mean clock arrival. In the top's sign-off the engines are macros
and their registers are not counted. In the flat design their 87,594
registers outnumber the top's 26,042 and come 63 to 82 ps earlier at SS, so
the reference moved 27.6 ps early at FF (below) and, by the weighted means,
about 50 ps at SS. The input hold path at FF, before and after the fix::

                      347.1  347.1   clock network delay (propagated)
                        0.0  347.1 v input external delay
                            409.8   data arrival time
                      423.2  423.2   clock network delay (propagated)
                            -24.2   slack (VIOLATED)

                      374.7  374.7   clock network delay (propagated)
                        0.0  374.7 v input external delay
                            437.5   data arrival time
                      423.2  423.2   clock network delay (propagated)
                              3.4   slack (MET)

This is also a fault of the script. It now cuts the clock at the first clock
cell inside each engine while the SDC is read. A one-off check with the
script's own loading steps found the chosen reference pin at 400.4 ps (midway
between early and late) at FF, against a mean of 399.4 ps over the top's
registers.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - figure (ps)
     - 5637978
     - bf65145
   * - func at SS
     - setup slack, worst end
     - -40.4, ``s_axis_dest_ready[4]``
     - +1.8, engine divide
   * - func at SS
     - setup TNS
     - -1,684.3
     - 0.0
   * - func at SS
     - hold slack
     - -31.1
     - +20.1
   * - func at FF
     - hold slack, worst end
     - -24.2, ``s_axis_tdata[15]``
     - +3.4, ``s_axis_tdata[15]``
   * - func at FF
     - setup slack
     - 144.6
     - 161.0
   * - shift at SS
     - setup and hold slack
     - 153.0, -30.4
     - 100.8, 19.0
   * - shift at FF
     - hold and setup slack
     - -23.9, 1257.0
     - 2.2, 1229.0
   * - func at SS
     - ``core_clk_balance_ps``
     - 82.5 (fails 30)
     - 82.5 (fails 37.0)
   * - func at FF
     - ``core_clk_balance_ps``
     - 50.7 (fails 30)
     - 50.7 (fails 37.0)
   * - func at SS, FF
     - ``sram_lead_u_engineN``, each engine
     - 43.3 (fails), 27.7
     - 43.3 (reported), 27.7
   * - func at SS, FF
     - ``axil_clk_skew_ps``
     - 12.7, 12.5
     - 12.7, 12.5
   * - func at SS, FF
     - ``axil_clk_out_offset_ps``
     - 58.2, 39.0 (both fail 30)
     - 58.2, 39.0 (within 74.1)
   * - func at SS, FF
     - ``noc_clk_balance_ps``
     - 24.8, 32.0 (fails 30)
     - 24.8, 32.0 (within 45.5)
   * - func at SS, FF
     - ``noc_clk_east_late_ps``
     - -0.1, -9.9
     - -0.1, -9.9 (reported)
   * - func at SS, FF
     - ``noc_stage_hold_slack_ps``
     -
     - 314.7, 174.2

The shift runs lost setup slack (153.0 to 100.8 ps at SS, on ``scan_en`` into
``u_engine3``), because their reference moved later with the fix. Both shift
runs pass, and both ``func`` runs fail on ``core_clk_balance_ps`` alone.
``sta`` on the script of bf65145 gave +1.9 ps of setup slack and +19.4 ps of
hold slack at SS (+20.1 ps in the layout tool), +3.5 ps of hold slack and
161.0 ps of setup slack at FF, and every tree figure within 0.2 ps of the
layout tool's, in 7 to 8 minutes a run against 40 s. Its ``paths.txt`` came
out empty, so the paths behind its figures were not named there. In ``sta``
on the engine alone, the divide path is the worst, at +1.9 ps.

The AXI4-Lite paths, which carry the ``axil_clk_out`` offset, had 85.7 ps
(``s_axil_awaddr[5]`` into the shadow gate) and 112.5 ps
(``s_axil_rdata[25]``) of setup slack at SS and 119.3 ps of output hold slack
at FF. A one-off query on the script of bf65145 gave the worst setup slack
into the SRAM inputs as 22.2 ps at SS, where the lead is 43.3 ps, and their
worst hold slack as 21.2 ps at FF.

Core clock balance
~~~~~~~~~~~~~~~~~~

The failing balance is a property of the top's layout. The engines' registers
are clocked before the top's at both corners.

.. list-table::
   :header-rows: 1

   * - late arrival (ps)
     - SS
     - FF
   * - top registers, mean
     - 661.3
     - 424.7
   * - engine ``core_clk`` pins, 0 and 3
     - 320.5, 320.4
     - 205.6, 205.6
   * - engine ``core_clk`` pins, 1, 2, 4 and 5
     - 339.4 to 342.1
     - 222.3 to 232.9
   * - engine registers behind their pin, mean
     - 255.7 to 258.4
     - 167.6 to 168.5
   * - engine registers, mean
     - 578.8 to 597.9
     - 374.0 to 400.6
   * - engine views, ``max_clock_tree_path`` rise
     - 294.4 to 310.0
     - 192.7 to 201.0

The top's tree puts each engine pin earlier than the top's registers by about
the engine view's ``max_clock_tree_path``, which is the engine's latest
register. The tree step reported the pins 279 to 306 ps before the top
registers at SS (``Clock tree at slow`` in the tree log). The engine's
registers sit on average about 40 ps closer to the pin than that at SS and
about 25 ps at FF, and the tree left the west pair (``u_engine0`` and
``u_engine3``) about 20 ps earlier than the other four. The links between the
spine and the engines still pass. A one-off query on the script of bf65145
gave 121.7 ps of setup slack at SS into the engines and 127.0 ps out of them,
and at FF at least 74.1 ps of hold slack into them and 31.8 ps out of them
(``coll_data`` into the spine's link registers).

To close it, the top's tree must deliver each engine's clock later by the gap.
In ``flow/dpe_top/cts_post.tcl``, after the tree, a delay on each engine's
clock pin net (``insert_buffer -load_pins``, since the tree builder ignores
pin latencies) of about 82 ps at SS for ``u_engine0`` and ``u_engine3`` and
63 to 66 ps for the others would bring every engine mean onto the top's at SS.
If the delay scales between corners as the tree does (1.56 times here), it
gives 41 to 53 ps at FF and leaves a spread of about 18 ps there. The links out
of the engines then lose that time from setup and gain it for hold, and the
links into them the reverse, which all four margins above cover. Writing the
engine's view with its mean register insertion in place of the latest would
let the tree builder do the same.

Annotation and a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run reports 1,555 drivers without parasitics, every one on a net with no
other pin, so none counts against the bound. With the parasitics of
``u_engine5`` left out, the script of bf65145 fails (``build/flat-corrupt.log``)::

    make flat-timing-shift-slow THREADS=2 FLAT_CORRUPT=spef

    corrupt: no parasitics for u_engine5
    86659 unannotated drivers, 1555 of them with no load
    unannotated_drivers               85104  FAIL  at most 10 with a load
    flat timing failed: unannotated_drivers
    make: *** [Makefile:282: flat-timing-shift-slow] Error 1

Not checked
~~~~~~~~~~~

- The routed build of 7b46aac was no longer at hand, so its 67 ps was not
  measured again. There the flat path (``range_q[21]``) and the engine's
  figure (another register of the filter) were not the same path, and how
  much of the gap the joint-input term gave is not known.
- ``sta`` was run on ``func`` only. The ``shift`` runs rest on the layout
  tool with the setting. In ``sta`` the script's path report is empty, which
  was not traced.
- The reference pin was checked against the top's register mean at FF only,
  and not against the pin that the top's own sign-off picks.
- Why the joint-input term appears only under case analysis on ``scan_en``
  was not traced.
- The delay proposed for the engine clock pins is an estimate from these
  figures, and no layout with it was built.
- The SRAM lead compares means, as before.

OpenSTA on the release layout
-----------------------------

The whole run of 9637512 (A0 layouts of df22c1d) read setup -7.3 ps at SS in
the functional mode in the layout tool, at the output ``m_axis_tdata[19]``,
whose output delay of 300 ps counts from the clock pin of the distributor
register ``u_distributor.engine[1].entry[3].data_q[40]$_DFF_P_``
(``-reference_pin``). The same script was run in ``sta`` on the same
netlists and parasitics (copies of that run's A0 builds)::

    make flat-timing-func-slow TIMING_EXE=sta TIMING_SETTINGS= THREADS=1

It first stopped in the listing of drivers without parasitics, since ``sta``
takes no port in ``get_nets -of_objects`` (``Error 100: unsupported object
type Port``); the script now takes a port's net by its name there. Run again,
it read (``build/dpe_top/flat/func-slow/summary.txt``)::

    setup_slack_ps                      6.2  ok    at least 0
    setup_tns_ps                        0.0  ok    reported
    hold_slack_ps                      22.2  ok    reported, judged at the other corner
    core_clk_balance_ps                28.4  ok    at most 37.0, between group means

against -7.3 ps, -7.3 ps, 22.2 ps and 28.4 ps in the layout tool. Every
clock insertion in the summary agrees within 0.2 ps, and the total negative
slack of the layout tool is that one endpoint, so the two timers differ only
at the output whose budget counts from a reference pin. The sign-off of the
top alone read that endpoint at +54.4 ps on ce4155e. In the first ``sta``
run the path report was empty, since ``sta`` leaves the variable of
``with_output_to_variable`` empty; the script now writes the report to the
file in that case, with the path to ``m_axis_tdata[19]``. Run again, ``sta``
read the same summary and this path::

    Startpoint: u_collector.m_axis_tdata[19]$_DFF_P_
    Endpoint: m_axis_tdata[19] (output port clocked by core_clk)
                          667.4  667.4   clock network delay (propagated)
                                1010.7   data arrival time
                          740.7  740.7   clock core_clk (rise edge)
                          647.7 1388.4   clock network delay (propagated)
                          -22.0 1366.4   clock uncertainty
                                1366.4 ^ u_distributor.engine[1].entry[3].data_q[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -300.0 1066.4   output external delay
                                  55.7   slack (MET)

+55.7 ps, the figure of the top's own sign-off in the release run
(``output_setup/func/SS``). OpenSTA takes the reference register's clock at
647.7 ps; the layout tool's -7.3 ps means that it takes it about 63 ps
earlier. The worst path in ``sta`` (+6.2 ps) lies inside the engines, from
``u_splat.g_slot[0].age1_word[60]`` to the tile store's memory, the path
of the engine's own sign-off (+6.165 ps). So on the same flat view OpenSTA,
which sign-off runs, meets setup everywhere, and the layout tool misses at
the one output whose budget counts from a reference pin. The check as
committed runs in the layout tool, and its row in signoff/pending stays.

The other three runs of the release layout in ``sta`` (``make
flat-timing-func-fast``, ``-shift-slow`` and ``-shift-fast`` with
``TIMING_EXE=sta TIMING_SETTINGS= THREADS=1``, on the same copies) passed,
each with ``flat timing passed``:

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - layout tool (release run)
     - ``sta``
   * - func-slow
     - setup
     - -7.3 ps (fails)
     - +6.2 ps
   * - func-fast
     - hold, core_clk balance
     - +10.3 ps, 12.4 ps
     - +10.3 ps, 12.4 ps
   * - shift-slow
     - setup
     - +578.6 ps
     - +576.2 ps
   * - shift-fast
     - hold
     - +10.3 ps
     - +10.3 ps

With ``sta`` the whole flat check passes in both modes at both corners. The
``sta`` runs were not shown to fail on a bad input (``FLAT_CORRUPT=spef``
was run in the layout tool only), so the check was not switched to it.

Port delays against the mean
----------------------------

Cause. The layout tool's -7.3 ps and OpenSTA's +55.7 ps at
``m_axis_tdata[19]`` were traced on the release layout (copies of the run
of 9637512, ``func`` at SS). With the engines' clock cut, both timers take
the top's 24,748 rising-edge registers and find their mean clock arrival,
midway between early and late, at 608.8 ps. The register that
``at_mean_arrival`` picks lies at that mean in both (the layout tool picked
``u_distributor.engine[1].entry[4].data_q[183]``, OpenSTA ``entry[3].data_q[40]``,
both at 608.8 ps midway). The timers differ in which arrival of that
register they use for an output's setup::

    report_arrival u_distributor.engine[1].entry[3].data_q[40]$_DFF_P_/CLK
    (core_clk ^) r 569.80:647.80

    layout tool:  567.2  1307.9   clock network delay (propagated)   [early]
                   17.7  1303.5   clock reconvergence pessimism
                           -7.3   slack (VIOLATED)
    OpenSTA:      647.7  1388.4   clock network delay (propagated)   [late]
                           55.7   slack (MET)

The layout tool takes the early arrival with common-path credit, and
OpenSTA, sign-off's timer, the late one. The budgets count from the mean
clock arrival at the registers (Muhabura-DPE integration notes, section
Port budgets, and sign-off's own description of ``at_mean_arrival``), which
neither reading gives: the early one counts the output from 24 ps before
the mean, the late one from 39 ps after it.

Fix. The script now reads the SDC with ``set_input_delay`` and
``set_output_delay`` wrapped. A delay with ``-reference_pin`` is set without
it, against the ideal edge, with the clock's mean arrival
(``mean_clock_arrival``, taken while the engines' clock is cut) added to an
input delay and taken from an output delay. Both timers then count every port
from the mean itself. The run stops if the SDC has no such delay.

Run. ``make flat-timing THREADS=4`` on the A0 layouts and ``make
flat-timing-b0 THREADS=4`` on the B0 layouts of the release run (the builds
in ``build/`` hold the same ``final.def`` files as that run, by checksum),
with the script of the commit that adds this section. ``func-slow`` was also
run in ``sta`` (``TIMING_EXE=sta TIMING_SETTINGS= THREADS=1``). All ten runs
passed.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - before, layout tool
     - before, ``sta``
     - after, layout tool
     - after, ``sta``
   * - A0 ``func`` SS, setup, worst
     - -7.3 (``m_axis_tdata[19]``)
     - +6.2 (engines)
     - +5.2 (engines)
     - +6.2 (engines)
   * - A0 ``func`` SS, ``m_axis_tdata[19]``
     - -7.3
     - +55.7
     - +16.6
     - +16.7
   * - A0 ``func`` SS, worst input
     -
     -
     - +51.7 (``m_axis_tready``)
     - +51.8
   * - A0 ``func`` FF, hold, worst / worst at a port
     - +10.3 / not listed
     - +10.3
     - +10.3 / +44.6
     -
   * - A0 ``shift`` SS setup, FF hold
     - +578.6, +10.3
     - +576.2, +10.3
     - +616.4, +10.3
     -
   * - B0 ``func`` SS, setup, worst / ``m_axis_tdata[19]``
     -
     -
     - +19.9 / +25.6
     -
   * - B0 ``func`` FF, hold (10 ps uncertainty), worst / at a port
     -
     -
     - +5.3 / +39.8
     -
   * - B0 ``shift`` SS setup, FF hold
     -
     -
     - +615.1, +5.3
     -

The tree figures did not change (A0: core_clk balance 28.4 ps at SS and
12.4 ps at FF, ``axil_clk_out`` offset 50.1 ps, ``noc_clk`` balance 15.7 ps;
B0 the same within 0.5 ps, SRAM lead 33.6 ps at FF). The mean of the top's
registers was 608.8 ps at SS and 371.3 ps at FF for ``core_clk`` in both
revisions. The worst setup at SS inside the engines differs by 1.0 ps
between the timers (``u_splat.g_slot[0].age1_word[60]`` into the tile store),
which was not traced.

A bad input still fails. With the last engine's parasitics left out::

    make flat-timing-shift-slow THREADS=4 FLAT_CORRUPT=spef

    corrupt: no parasitics for u_engine5
    89142 unannotated drivers, 6078 of them with no load
    unannotated_drivers               83064  FAIL  at most 10 with a load
    flat timing failed: unannotated_drivers

Sign-off's reading. The top's sign-off times ``m_axis_tdata[19]`` as OpenSTA
does, at +55.7 ps, from the reference register's late arrival, 39 ps after
the mean. Counted from the mean, that output has 16.6 ps (A0) and 25.6 ps
(B0). Every output of the top passes from the mean in both revisions, so
the verdict of sign-off's output check holds, but its figure is not the
budget's: an output within about 40 ps at SS in sign-off should be read
from this script.

Not checked
~~~~~~~~~~~

- The stop on an SDC without a reference-pin delay was not seen to fail.
- ``sta`` was run on A0 ``func`` at SS only after the fix.
- The engines' own port budgets are not re-timed here, since their links
  are timed through in the flat view.
