Top closure by class
====================

The whole sign-off of 9257597 failed the top on port-register skew and left
it open on the engine view's minimum period, two slew pins on the north port
nets, DRC at the engine's own vias, IR drop and the level check. Flat timing
failed on the balance of ``core_clk`` between the top's registers and the
engines'. Each trial below is a top build (``make final-top THREADS=8``) on
the engine of the trial named, in a clone of its own.

Engine clock pins against the boundary registers
------------------------------------------------

The engine views gave the top's tree the insertion of the engine's latest
register as the clock-tree path of ``core_clk`` (265.2 ps at SS on the a2
engine), while the engine's 133 port registers average 221.4 ps and all its
14,599 registers 231.7 ps. The tree therefore clocked the engines' registers
early against the top's, and flat timing read 84.3 ps between the group
means at SS. After the views are written, one timing session a corner now
measures the mean insertion of the port registers
(``scripts/boundary_insertion.tcl``) and sets the view's clock-tree path to
it (``scripts/clock_tree_path.py``). On the a4 engine (213.7 ps at SS, 137.4
ps at FF) flat timing read a balance of 27.4 ps at SS and 13.7 ps at FF,
within 37.0 ps.

Timing of the routed repair
---------------------------

The routed top's repair extracted with the layout tool's own extractor and
read the port budgets before its parasitics. On the a4 top it ended at +3.4
ps of setup, and the final report with sign-off's extraction read -13.3 ps,
on the input ``m_axis_tready`` to the collector's clock gates. The clock
arrivals differed by about 38 ps between the two extractions, and the port
delays follow the mean clock arrival as it stands when the SDC is read. The
repair now writes the layout as DEF in each round, extracts it as the final
step does and sign-off does, and reads the SDC again after the parasitics.

North port slew
---------------

The north stream and AXI4-Lite pins lie about 150 um from their spine cells,
over the north middle engine. A rule that gave every north port net three
times the M7 width, from global routing on, was tried on the a6 engine. The
routed repair then left six pins over 160 ps, ``m_axis_tdata[111]`` at 210.0
ps and ``axil_clk_out`` at 306.4 ps, where the layout of 9257597 had two at
182.0 ps and 163.9 ps. The wider wires carried more capacitance than the
drivers gained in resistance, and the rule was taken out again.

Results of f703ffd
------------------

The whole sign-off of f703ffd (runs/signoff-whole.rst) read:

.. list-table::
   :header-rows: 1

   * - class
     - 9257597
     - f703ffd
   * - min_period at the engine view
     - -3.5 ps
     - met
   * - functional setup at SS, hold at FF
     - +16.7 ps, +16.1 ps
     - +20.8 ps, +12.0 ps
   * - shift-mode setup at SS
     - met
     - -118.1 ps on ``scan_en``
   * - port-register skew at SS
     - 41.5 ps (fails 37.0)
     - 31.6 ps
   * - pins over 160 ps at SS
     - 2, worst 182.0 ps
     - 4, worst 259.2 ps at ``axil_clk_out``
   * - DRC
     - 15,097 M4.W.3 and 46 M4.S.2
     - 46 M4.S.2
   * - flat core_clk balance at SS, FF
     - 84.3 ps, 50.1 ps
     - 12.7 ps, 13.7 ps
   * - flat ``axil_clk_out`` offset at SS
     - 58.2 ps
     - 122.2 ps (fails 74.1)

The port-register skew closed with the engine views' clock-tree path, which
moved the whole tree. Re-hanging the late port registers on earlier tree
nets after the tree was built was tried in a test session on the routed top
of 3bb564b and dropped, because at the placement estimates the collector's
registers lay within the window and the lateness appeared only after
routing.

The shift-mode miss is new. The spine's ``scan_en`` distribution is a chain
of about 26 buffers, most of them the repair's own rebuffering, which the
repairs after the tree build with ``scan_en`` released in functional mode,
and no repair times the shift mode. It was not fixed. The forwarded clock
``axil_clk_out`` reached 259.2 ps of slew at its pin and arrives 122 ps after
the ``axil_clk`` registers; its cause was not traced.


Trials after f703ffd
--------------------

Each trial built the top from the synthesized netlist of f703ffd (``make
final-top``'s route, routed repair and finish, eight or four threads) on the
engine views named below, and was judged by ``signoff run
signoff/dpe_top.toml --only slack,clocks,electrical``.

``scan_en``. With ``scan_en`` held at 0 the placement's repairs had no
required time for it and buffered it for load alone. The layout now reads
constraints/dpe_top.flow.sdc, which sources the functional constraints,
frees ``scan_en`` and gives it the shift mode's budget: ``set_max_delay
2500`` from the port, with the pairs between ``core_clk`` and ``noc_clk``
left out, because their functional periods differ where shift runs both at
5000 ps. A first form with a negative input delay of 740.7 - 2500 ps was
taken by the layout tool with its minimum and maximum swapped (STA-3438) and
dropped. In t1 sign-off met setup in both modes at every corner: the shift
mode's ``scan_en`` paths, -118.1 ps in f703ffd, are met.

``axil_clk_out``. Its port buffer had stood in the spine about 140 um to the
side of the port, on a wire of about 290 um. The top's tree preparation
(``flow/dpe_top/cts_pre.tcl``) now puts it at the spine's north edge straight
below the port, as BUFx12f. In t1 the port is no longer over 160 ps, and flat
timing reads its offset from the ``axil_clk`` register mean as 56.9 ps at SS
and 49.7 ps at FF, within 74.1 ps (122.2 ps in f703ffd).

.. list-table::
   :header-rows: 1

   * - trial
     - engine views, change
     - flow setup, hold
     - sign-off
   * - t1
     - f703ffd; ``scan_en`` budget, forwarded clock driver
     - +9.5 ps, +11.0 ps
     - setup and hold met in both modes; 2 pins over 160 ps (169.7 ps);
       port-register skew 57.6 ps on 144 of 431 port registers
       (``u_collector.m_axis_tdata[48]``)
   * - t2
     - e1; north ports moved onto M7 tracks 0.3 um clear of the supply
       straps
     - -21.7 ps, +11.7 ps
     - not run: 99 north port wires over 110 ps and 9 pins over 160 ps in
       the routed repair, against 45 and 2 in t1
   * - t3
     - e4; a clock gate's clock delayed only while its registers' paths
       keep more slack
     - -16.2 ps, +12.2 ps
     - setup -16.5 ps from ``m_axis_tready`` to the collector's output gate
       (ENA); 2 pins over 160 ps (188.6 ps)
   * - t5
     - e4; clock gates copied down to their registers
       (``-clone_clock_gates``, 742 copies)
     - -22.7 ps, +11.7 ps
     - not run: ``m_axis_tready`` then drives every copy

The collector's output and skid gates take their enable from
``m_axis_tready``, whose input delay is 300 ps, and the tree clocks each gate
about 190 ps ahead of its registers, so the enable has about 160 ps for the
150 um from the port and its logic. The routed repair delays a gate's clock
by a buffer where the enable still misses. In t1 the output gate took two
delays, which met the enable but put its 144 output registers 57.6 ps after
the port registers' mean. The rule of 80cbf0f delays a gate only while the
paths that its registers launch keep more slack than the enable after the
delay; in t3 it stopped after one delay with the enable at -16.2 ps and the
registers' paths at +17.8 ps. Copying the gates down to their registers
(t5) made ``m_axis_tready`` drive every copy and lost more than it gained.
The enable, the output paths and the port-register window together leave no
room on these layouts; f703ffd had met all three with one delay.

The north input ports' first buffers stay over 160 ps on two pins in each
trial. Moving the ports clear of the M7 straps packed them at 0.32 um, and
their mutual coupling cost more than the straps had, so the uniform spacing
stays.

Bumps. Each rail's array now gets a column a quarter pitch in from a die
edge that its grid leaves more than half a pitch away: VDD at 895.5 um, 40 um
past its last column, and VSS at 11.25 um on the west edge, 168 pads a rail
(``flow/dpe_top/bumps.tcl``, ``make bumps``). The flat drop analysis of the
whole run is the check.

Shift-mode hold after 1e99b3c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run of 1e99b3c met functional setup (+7.9 ps) with no clock-gate
delay and no slew pin over 160 ps, and missed hold in shift mode: 557
endpoints at FF, worst -14.9 ps, from the AXI4-Lite registers into the setup
unit. In shift those registers run on core_clk itself, and no repair had
timed that mode. The routed repair now reads the shift-mode constraints as a
second mode with a scene at each corner, so that its repairs see both, and
counts a clock gate's enable under the setup floor (10 ps) as late.

.. list-table::
   :header-rows: 1

   * - trial on the route of 1e99b3c
     - flow setup, hold
     - sign-off (``--only``)
   * - t6: both modes in the repair
     - +0.5 ps, +11.1 ps (3,814 cells in the first round)
     - hold met in both modes; setup -1.1 ps from ``m_axis_tready`` to the
       skid gate's enable
   * - t7: and an enable under 10 ps counts as late (ba6fb67)
     - +19.9 ps, +11.3 ps (3,883 cells; the skid gate's clock delayed once)
     - slack, electrical and clocks pass (``signoff run --only
       slack,electrical,clocks``)

Late clock-gate enable from a port (build of af27689)
-----------------------------------------------------

Failing lines, from the flow's own timing of the whole run's routed top
(``build/dpe_top/final_paths.txt``) and from its sign-off::

    Startpoint: m_axis_tready (input port clocked by core_clk)
    Endpoint: u_collector.u_output_gate.u_icg
     644.82  644.82   clock network delay (propagated)
     300.00  944.82 ^ input external delay
    ...
     524.06 1264.76   clock network delay (propagated)
     -72.00 1170.76   library setup time
             -14.97   slack (VIOLATED)

    fail setup/func/SS: -0.014867 ns (at least 0), m_axis_tready to u_collector.u_output_gate.u_icg/ENA; 4 of 55747 endpoints miss

Diagnosis. The port's budget starts at the register mean (644.8 ps at SS);
the gate is clocked 120 ps earlier, and the RVT gate's enable setup is 72 ps.
The routed repair's rule kept the gate's clock (``Route repair: round 3,
u_collector.u_output_gate.u_icg enable at -13.0 ps, its registers launch at
24.8 ps, clock kept``), because a 28 ps delay would have left the registers'
launch paths short. The trial of the same grid on the previous engine (e16)
had met setup at +14.6 ps: the miss follows the layout.

Fix (64a207c). A late gate first takes the SLVT cell of its footprint, whose
enable setup at SS is 42 ps against 71 ps for ``ICGx1`` at 40 ps slews; a gate
that is still late after that is delayed as before. Trial t10: ``make
route-repair-top THREADS=4`` on a copy of the whole run's route, then sign-off
``--only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - build
     - setup at SS
     - hold at FF
     - slew over 160 ps
   * - af27689, whole run
     - -14.9 ps (4 endpoints)
     - met
     - none
   * - t10, gates swapped
     - +13.6 ps
     - +12.3 ps
     - 1 pin, ``rebuffer41743/A`` at 163.2 ps

Both collector gates were swapped in round 1; round 2 then delayed both
clocks, and round 3 delayed the skid gate's again. The slew pin was left by
the third round's repair, which added 1,060 cells; the rounds end at three.
The trial ran at 4 threads, not the 8 of the whole run, so its layout is not
the one that a whole run of 64a207c would make.

The whole run of ce4155e (runs/signoff-whole.rst) built the top with
64a207c's swap and a fourth round (34ac9ac) at 8 threads: the rounds read
setup -21.8, -7.9, +13.5 and +17.2 ps, and the fourth round's repair left
the same pin over 160 ps (``rebuffer41743/A``, 163.1 ps). Its driver is the
input port ``s_axis_tdata[40]``, whose wire runs from its north pin over the
middle engine to the buffer; no repair can put a cell on that wire. The
top's sign-off then met setup in all 36 slack items and counted that one pin
(163.1 ps at SS, in both modes).

Core clock balance and the last slew pin
----------------------------------------

Cause of the balance miss. The tree step of 34ac9ac put the engines' clock
pins where the view asks, on estimated wires (tree log, ``Clock tree at
slow``): top registers 600.9 ps, engine pins 362.3 to 377.5 ps, view
clock-tree path 229.4 ps. On the extracted route the top's registers arrive
about 47 ps later (647.2 ps in the routed repair's own timing) while the
engine pins do not move (360.9 to 405.1 ps), so flat timing reads the engine
registers 13 to 52 ps before the top's at SS.

Fix (df22c1d). In its first round the routed repair measures, at SS on the
extracted wires, each engine pin against the top registers' mean less the
view's clock-tree path, and puts delay buffers (``BUFx2``) in front of the
pin while the gap left is over half the delay that the last buffer added.
A first version counted 28 ps a buffer; the timer reads 54 to 57 ps for one
in front of an engine pin, and flat timing then read the engines 13.6 ps
early to 39.6 ps late (balance 53.2 ps). The measured version put one buffer
on each of engines 1, 2, 4 and 5 and none on 0 and 3. The same routed repair
now also routes again, at twice the width and spacing, the data nets that
stay over 160 ps after the rounds.

Trial on a copy of the route of 34ac9ac (``make route-repair-top
THREADS=4``, then ``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - build
     - setup, repair's timing
     - hold
     - core_clk balance SS
     - core_clk balance FF
     - flat setup SS
   * - 34ac9ac, whole run
     - +17.2 ps
     - +12.3 ps
     - 52.1 ps
     - not judged (run stopped)
     - -6.8 ps
   * - trial, df22c1d's repair
     - +14.1 ps
     - +12.3 ps
     - 28.4 ps
     - 12.4 ps
     - -7.3 ps

In the trial the group means at SS were 652.8 ps for the top's registers and
639.9 to 668.3 ps for the engines; at FF 395.0 and 387.6 to 400.0 ps. Its
rounds ended after the third with no pin over 160 ps, so the wide rule did
not act there. The trial ran at 4 threads.

Flat setup at the stream outputs. In both builds flat timing reads setup
-6.8 ps (whole run) and -7.3 ps (trial) at SS from
``u_collector.m_axis_tdata[19]`` to its output port, and sign-off of the
whole run reads +54.4 ps on the same endpoint (its ``sta.tsv``, ``slack max
output setup``). A session of the layout tool on the routed top alone, with
the engine view, the functional SDC and the timing settings, reads -7.3 ps on
the build of df22c1d as well, so the difference is not in the flat netlist
but in the two timers. The port's budget counts from a reference register
(``-reference_pin``): the layout tool takes that register's early arrival for
the capture edge, 567.4 to 570.8 ps against late arrivals of 646.4 to
650.5 ps for the registers that either side picked
(``u_setup.w22_q[32]$_DFFE_PP_/CLK`` in sign-off's SDC audit,
``u_distributor.engine[3].entry[8].data_q[36]$_DFF_P_/CLK`` in flat timing),
and sign-off's timer reads the path about 62 ps better. Which arrival
sign-off takes was not read from its report. The launch of these registers
is late by the buffer that the routed repair puts in front of the output
gate's clock (``gate_delay41166``, 34.7 ps at SS), which mends the
``m_axis_tready`` enable path; the two port budgets pull that gate's clock
in opposite directions. Flat timing keeps the stricter reading and stays
open on it.
