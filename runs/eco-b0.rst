B0 hold and slew ECO
====================

B0 is A0 after one ECO on each level's routed database, for a hold
uncertainty of 10 ps and a slew limit of 110 ps on data nets. The stage is
``eco/eco.tcl``, run by ``make eco-engine`` and ``make eco-top``
(``eco/eco.mk``), with the constraints ``constraints/*_b0.*.sdc`` and the
sign-off configurations ``signoff/dpe_engine_b0.toml`` and
``signoff/dpe_top_b0.toml``. This record gives the misses of A0 under the B0
constraints, what the stage changes, and the figures after it against each
ECO limit. Every run here started from the routed A0 build of 3bb564b
(``make final-engine final-top``).

Misses before
-------------

Sign-off of the A0 engine under the B0 configuration (commit cbaf929)::

    signoff run signoff/dpe_engine_b0.toml --only slack,electrical -D layout=build/dpe_engine -j 4 --out build/signoff-b0-engine-before

    fail slew/func/SS: 238 pins over; worst _103258_/B 0.1965 ns (at most 0.11), _103218_/B 0.1965 ns (at most 0.11)
    fail slew/func/TT: 40 pins over; worst _103258_/B 0.1916 ns (at most 0.11), _103218_/B 0.1915 ns (at most 0.11)
    fail slew/func/FF: 24 pins over; worst _103258_/B 0.1901 ns (at most 0.11), _103218_/B 0.19 ns (at most 0.11)
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.002433 hold_slack_ns=0.004788

The shift mode reads the same slew counts. Hold passes at sign-off with the
10 ps uncertainty, because A0 was already repaired to a 10 ps hold margin.
The top was not run through sign-off before the ECO, since its timing check
needs over 20 GB and other sign-off runs held the memory then. The stage's
own timing of the A0 layouts, with the B0 constraints in both modes at both
corners, read:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - hold ends under 0
     - pins over 110 ps
   * - dpe_engine
     - -3.2 ps
     - -3.0 ps
     - 2
     - 308
   * - dpe_top
     - +17.1 ps
     - +11.3 ps
     - 0
     - 93

The engine's two hold ends are the port paths ``dist_data[12]`` and
``dist_data[17]`` into ``u_ingress.link_data_q`` at FF, which sign-off reads
as met. Its -3.2 ps setup is the A0 flow's own figure (-3.5 ps in
``final_summary.txt``), on the filter path that sign-off reads at +2.4 ps.
The stage counts slew with ``scan_mode`` released, as sign-off does.

What the stage does
-------------------

The stage copies the routed A0 database (``5_2_route.odb``) and its
constraints into ``build/LEVEL_b0/eco_flow`` and times it in both modes at
both corners on the extracted wires. It keeps the clock nets and their
drivers, the flip-flops and the macros from every change, and in the engine
also the nets of the memory pins and their drivers. It then repairs slew
toward 99 ps, pads the hold ends under 4 ps, and sizes back setup that the
other repairs took. New and resized cells are placed with every other cell
locked and at most 3 um of travel, and only the nets whose pins changed lose
their wires and are routed again. Where setup still misses on the routed
wires, cells are swapped to another threshold voltage, which keeps their
footprint and the route. The flow's fill, final report and GDS merge follow
as in A0, then the export and, for the engine, its three timing views.

The kept build is of 131a0e2 (``make eco-engine``, then ``make eco-top``).
On the engine the repairs inserted 295 slew buffers and 6 hold buffers,
resized 241 cells before routing and swapped 15 afterwards, and the router
closed the route in about six minutes with no violation left. The stage's own
setup went from -35.2 ps after the route to -9.9 ps after the swaps. On the
top the repairs inserted 439 slew buffers and resized 303 cells, and added no
hold buffer, since no end was under the margin.

Trials
------

.. list-table::
   :header-rows: 1

   * - engine trial
     - result
   * - hold repair padding every end under the margin
     - 1,135 hold buffers for 22 ends; two M6 shorts left at the pin edge
       of a 256x64 memory after three router calls
   * - memory pin nets free, two rounds
     - 310 cells in round 1; the router left one M6 marker at the same
       memory edge after three more calls, so the layout could not be
       extracted
   * - memory pin nets kept, two rounds
     - round 1 clean: setup -35.2 ps, hold +3.1 ps, 96 pins over 110 ps;
       round 2 added 1,117 cells (1,015 setup buffers) and the router still
       had about 200 violations after 12 minutes, so it was stopped
   * - setup aim of 20 ps, one round
     - 2,760 cells added and 19,119 nets touched before routing; stopped
   * - setup aim of 0, one round (4b75dc8)
     - sign-off setup -25.6 ps at SS on 25 ends, 78 pins over 110 ps
   * - as 4b75dc8, with threshold swaps after the route (131a0e2)
     - kept; figures below

Figures after
-------------

The ECO limits, from ``make eco-checks`` on the builds of 131a0e2, engine
first::

    PASS largest_move: 1.080 um at load_slew17298 over 79769 kept cells, 193 resized, against 3.0 um
    PASS added_cells: 301 added and 0 removed of 79769 cells, 0.38% against 4.0%
    PASS hold_share: 2710 hold buffers, 217.9 of 11989.6 um2 of cell area, 1.82% against 7.0%

    PASS largest_move: 1.620 um at _059456_ over 100066 kept cells, 283 resized, against 3.0 um
    PASS added_cells: 439 added and 0 removed of 100066 cells, 0.44% against 4.0%
    PASS hold_share: 10345 hold buffers, 829.2 of 17694.9 um2 of cell area, 4.69% against 7.0%

Cells are counted without taps, fill and decaps, and a move is the change of
a cell's origin along x plus along y.

Sign-off of the B0 engine (the same build, made as
``make eco-engine ENGINE_B0=build/dpe_engine_b0_swap`` and then moved to
``build/dpe_engine_b0``)::

    signoff run signoff/dpe_engine_b0.toml --only slack,electrical,frozen,equiv -D layout=build/dpe_engine_b0_swap -j 4 --out build/signoff-b0-engine-swap

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 75 pins over; worst _072738_/C2 0.203 ns (at most 0.11), load_slew23693/Y 0.184 ns (at most 0.11)
            fail slew/func/TT: 24 pins over; worst _090873_/A3 0.1452 ns (at most 0.11), _090873_/A2 0.1452 ns (at most 0.11)
            fail slew/func/FF: 15 pins over; worst _090873_/A3 0.1375 ns (at most 0.11), _090873_/A2 0.1374 ns (at most 0.11)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.001378 ns (at least 0), u_splat.bank_write_slot[2]$_DFF_P_/QN to u_tile_store.g_set[1].g_bank[2].u_bank.u_macro/wd_in[2]; 1 of 30924 endpoints miss, by 0.001378 ns in all
    figures: period_ns=0.7407 setup_slack_ns=-0.001378 hold_slack_ns=0.004995

.. list-table::
   :header-rows: 1

   * - engine figure (sign-off)
     - A0 under B0
     - 4b75dc8
     - 131a0e2
     - limit
   * - setup at SS, func
     - +2.4 ps
     - -25.6 ps
     - -1.4 ps
     - 0
   * - hold at FF
     - +4.8 ps
     - +5.0 ps
     - +5.0 ps
     - 0 (10 ps uncertainty)
   * - pins over 110 ps at SS
     - 238
     - 78
     - 75
     - 0
   * - worst slew at SS
     - 196.5 ps
     - 203.0 ps
     - 203.0 ps
     - 110 ps
   * - cells added, resized, moved
     - -
     - 301, 178, 18
     - 301, 193, 18
     - under 4%, 3 um
   * - nets routed again
     - -
     - 3,668
     - 3,668
     - -

Shift mode passes setup by over 1.5 ns at every corner, and its hold equals
the functional mode's.

Cause of the engine's misses
----------------------------

The setup misses run through the new slew buffers. The write data of the
256x64 memories reach the memory band on nets of about 20 fF, and the slew
repair split them with ``load_slew23873`` (BUFx4f), ``load_slew23785``
(BUFx2, 75 ps at SS) and ``load_slew23786`` (BUFx4f). The setup repair ran on
estimated wires for the nets that had lost theirs, met 0 there, and the
routed wires then read 35 ps worse in the stage's own timing. The driver of
each memory pin net is kept as in A0, so the repair could not size the last
gate of these paths. The threshold swaps took the sign-off miss from 25.6 ps
on 25 ends to 1.4 ps on one, whose path is a chain of RVT inverters
(``rebuffer2283`` to ``rebuffer2308``) that the swap left as they were.

The slew left over is on long nets of the same band, which the router takes
round the M5 straps, as in runs/engine-slew.rst. The worst pin,
``_072738_/C2`` at 203 ps, is a new miss of the ECO's own route.

Top
---

The top's ECO ran on the B0 engine views of 131a0e2. Sign-off::

    signoff run signoff/dpe_top_b0.toml --only slack,electrical,frozen,equiv -j 4 --out build/signoff-b0-top-try

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 114 pins over; worst load_slew47118/A 0.1641 ns (at most 0.11), rebuffer48917/A 0.1578 ns (at most 0.11)
            fail slew/func/TT: 20 pins over; worst m_axis_tuser[6] 0.1354 ns (at most 0.11), m_axis_tdata[17] 0.1346 ns (at most 0.11)
            fail slew/func/FF: 13 pins over; worst m_axis_tuser[6] 0.1332 ns (at most 0.11), m_axis_tdata[17] 0.1325 ns (at most 0.11)
    FAIL  slack        35 of 36 items passed
            fail min_period/func/SS: -0.029206 ns (at least 0), u_engine0/core_clk; 6 of 6 endpoints miss, by 0.1752 ns in all
    figures: period_ns=0.7407 setup_slack_ns=0.002469 hold_slack_ns=0.009707

.. list-table::
   :header-rows: 1

   * - top figure
     - A0 under B0 (stage's timing)
     - B0 (stage's timing)
     - B0 (sign-off)
     - limit
   * - setup at SS, func
     - +17.1 ps
     - +0.1 ps
     - +2.5 ps
     - 0
   * - hold at FF
     - +11.3 ps
     - +11.3 ps
     - +9.7 ps
     - 0 (10 ps uncertainty)
   * - pins over 110 ps at SS
     - 93
     - 45
     - 114
     - 0
   * - cells added, resized, moved
     - -
     - 439, 283, 33
     - 439, 283, 33
     - under 4%, 3 um

The top's own setup and hold are met in both modes at every corner. The
``min_period`` miss is the engine view's, which carries the B0 engine's flow
figure, as the A0 view carries the A0 engine's -3.5 ps. The worst slew pins
are the north port wires over the north engine, where no repeater can stand
(runs/top-route-repair.rst), and the loads behind them. Sign-off counts 114
pins where the stage counted 45, and the difference was not traced. The same
top ECO on the engine views of 4b75dc8 gave the same counts and slacks, with
``min_period`` at -35.5 ps.

Checks of the limits
--------------------

``scripts/eco_changes.py`` measures the three limits that sign-off does not.
On the layout pair in ``tests/cases`` (``eco_start.def`` and ``eco_bad.def``:
one cell moved 4.1 um, two cells added to ten, both hold buffers) every check
fails, with exit code 1::

    FAIL largest_move: 4.104 um at _003_ over 10 kept cells, 0 resized, against 3.0 um
    FAIL added_cells: 2 added and 0 removed of 10 cells, 20.00% against 4.0%
    FAIL hold_share: 2 hold buffers, 0.2 of 1.1 um2 of cell area, 18.92% against 7.0%

A missing layout (``make eco-checks-top`` before the top's ECO had run) and
a copy of ``eco_start.def`` cut off after 600 bytes both end with exit code
1::

    FAIL eco changes: [Errno 2] No such file or directory: 'build/dpe_top_b0/final.def'
    FAIL eco changes: cut.def: no complete COMPONENTS section

Equivalence
-----------

``make equiv-eco-engine`` and ``make equiv-eco-top`` prove each B0 netlist
equal to the A0 netlist of the same level, both taken from the final
reports, without fill. On the builds of 131a0e2 both ended equivalent
(exit 0), with ``scan_en`` held at 0 and the scan
outputs left out, as in ``make equiv``.

Not checked
-----------

Only the sign-off checks named above were run on B0. DRC, LVS, antennas,
routing, IR drop, the clock checks and the rest of a whole sign-off were not,
nor the scan shift simulation, the scan input proof, flat timing or the
target checks on the B0 layouts. The B0 SDCs set the 110 ps limit on every
net, clock nets and the forwarded clock port ``axil_clk_out`` included, where
the requirement names data nets only.

On the closed A0
----------------

``make eco-engine THREADS=6`` ran on a copy of the A0 build of f703ffd (the
second build of runs/repeatability.rst), with the ECO of 6f5e519. Timed with
the B0 constraints before the ECO, the engine read -0.9 ps of setup at SS,
+2.7 ps of hold at FF and 123 pins over 110 ps. One round added 181 cells to
83,465, resized 122 and moved 4 (largest move 1.73 um), and detailed routing
of the touched nets ended with no violation. After the threshold swap the
stage's own timing read +1.8 ps of setup, +5.0 ps of hold and 20 pins over
110 ps::

    ECO threshold swap: setup 1.8 ps, hold 5.0 ps on 0 ends, 20 pins over 110 ps
    ECO: 181 cells added to 83465, 122 resized, 4 moved, largest move 1.728 um
    Error: eco.tcl, 318 ECO left unrouted nets

The stage then stopped on its own route check, so no B0 database, GDS or
view of the closed A0 was written. A diagnostic copy of the stage, run at
four threads, listed 33 one-pin nets without a wire and no net of two or
more pins without one, while the route check counted 330 and 334 nets on
two runs; what the other nets lack was not traced. The top's ECO, which
needs the engine's B0 views, was not run on the closed A0.

Changes after the whole run of 1e99b3c
--------------------------------------

Largest move. The B0 top of 1e99b3c failed ``largest_move`` with
``load_slew35605`` 7.614 um from its A0 site (``make eco-checks-top``). The
ECO log shows the legalizer's own warning that it moved that one cell over
12 rows since no place was free nearer, after the slew repair had grown it
from ``BUFx6f_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_SL``; the 3 um bound
given to the legalizer does not hold where it finds no room. A first change
put the grown cell back on its A0 site before legalizing, and the legalizer
moved it the same 7.6 um. The stage now puts a cell that stands further than
``ECO_MAX_MOVE`` from its A0 site back on that site in its A0 size, at the
lowest threshold voltage of that footprint (``BUFx6f_ASAP7_75t_SL``). On the
route of 1e99b3c (trial t8, 4 threads): 1 cell brought back, 1,350 cells
added (1.49%), 630 resized, largest move 1.134 um (``load_slew26575``), hold
buffers 3.11% of cell area; ``make eco-checks-top`` passes all three.

Clock nets. The B0 SDCs set 110 ps on the whole design, so the top's
``clkbuf_0_core_clk/A`` (120 ps at SS, on the net from the ``core_clk`` port
into the root buffer, which B0 keeps as in A0) counted among the 32 slew
misses. The reliability review's target is 110 ps on data nets; the SDCs now
set 160 ps on the design and 110 ps on the data paths of every clock. The
sign-off slew check of the same B0 top (trial t8) then counts 30 pins at SS,
worst ``m_axis_tdata[73]`` at 157.7 ps, and no clock pin.

Minimum period. The B0 engine view of 1e99b3c gave the top a minimum period
of 749.1 ps against 740.7 ps (-8.4 ps), with the ECO's own timing at
-0.3 ps after its threshold swap, which aimed at zero. The swap now aims 20 ps
past zero (``ECO_SWAP_SETUP_MARGIN``). On the engine with the row-start
straps (trial e15b, runs/engine-closure.rst), whose A0 view has 0.64 ps in
hand, the ECO's round left -61.5 ps at SS (-4.2 ps before it), and the swap
reached -8.6 ps; that B0 view's minimum period is 759.0 ps (-18.3 ps). The
B0 engine's own sign-off of that trial reads slack 36 of 36 passed, and slew
23 pins over 110 ps at SS (worst ``rebuffer15832/A`` 156.5 ps), 10 at TT and
7 at FF. The round's loss comes from the nets that it routes again after its
slew buffers; no trial of a second round or of a wire rule was run.

Wide rule for the nets that stay over 110 ps
--------------------------------------------

Trial t9: the top of trial e16 (wider M8 and M9 grid) with the B0 engine
views of trial e15b, ``make eco-top THREADS=3`` with 31f8953's stage.

- The legalizer itself moved ``rebuffer13439``, grown in place, by 6.2 um
  (``DPL-9537``); brought back in its A0 size it was moved 5.8 um again. With
  the loop of 31f8953 the largest move is 2.970 um (``make eco-checks-top``:
  largest move, 1.72% cells added and 4.08% hold buffers all pass).
- After the round the ECO counted 22 pins over 110 ps; the 20 nets under
  them, routed again at twice the layers' width and spacing, left 10. Setup
  went from -3.0 ps to +9.1 ps after the threshold swap.
- Sign-off of that B0 top (``--only electrical,slack``) counts 39 pins over
  110 ps at SS and 1 at TT, worst ``clkbuf_4_0_0_core_clk/A`` at 133.4 ps,
  then ``load_slew26518/A`` at 130.6 ps; min_period fails at -18.3 ps from the
  B0 engine view of e15b; setup +7.6 ps and hold +5.9 ps are met.

The sign-off's timer applies the SDCs' ``-data_path`` limit to the pins of the
propagated clock trees as well: three tree buffers' inputs (133.4, 117.9 and
114.5 ps) are among the 39, where the limit meant for them is 160 ps. With
propagated clocks the timer does not tell those pins from data pins, so the
data-net limit of the requirements cannot be written for it apart from the
clock nets. No B0 top without the wide rule was signed off on the same A0,
so the rule's gain at sign-off is not measured.

Extraction and views of B0
--------------------------

The B0 engine view's minimum period (759.0 ps on af27689) did not follow
the B0 engine's own timing, and two causes were found.

Extraction (fe3c8a8). The ECO timed its rounds, and the flow's final report
wrote B0's ``6_final.spef``, with the layout tool's own extraction, which
leaves out the cuts' resistance; A0's final parasitics come from
scripts/extract_final.tcl, which counts it, as sign-off does. The ECO now
extracts each routed round with that script in a session of its own, the B0
stage extracts its final parasitics with it before the export and the views,
and each B0 view gets the port registers' clock-tree path as A0's does.
Trial on a copy of the engine of 34ac9ac (``make eco-engine THREADS=4``):
the ECO's round read -25.9 ps where it had read -61.5 ps on the same A0
(af27689), and the threshold swap reached +10.0 ps (aim +20 ps); 119 cells
added, 104 resized, none moved.

Timing settings of the views (ce4155e, then 6660533 for A0). That trial's
slow view still gave a minimum period of 756.2 ps. A session of its own on
the same B0 layout, parasitics and SDC gave 730.7 ps from
``report_clock_min_period`` and from ``write_timing_model`` after the
project's timing settings, and 756.2 ps from ``write_timing_model`` without
them; the flow's view step reads no timing settings. On the A0 engine the
same query reads 735.5 ps against the view's 740.06 ps. The views are now
written with the settings (tools/view_parasitics.tcl through the flow's
parasitics file); the B0 slow view of the trial then gave 730.70 ps.

Both changes are in the B0 build of the whole run of ce4155e
(runs/signoff-whole.rst); the A0 views with the settings (6660533) are not.

Wide rule at the top
--------------------

In the whole run of ce4155e the top's ECO counted 67 pins over 110 ps before
its round, 69 after it, and 48 after the 65 nets over the limit were routed
again with the wide rule. The router warned that wires of wide rules on M2
to M7 keep the least width and are written as taper without the rule's
spacing (tools/README.rst quotes the message), so the rule widened nothing;
what the second route changed was the wires' path. Of the 48 pins, 44 are
inputs of ``load_slew*`` buffers that input ports drive straight
(``s_axis_tdata``, ``s_axis_tdest``, ``s_axil_wdata``, ``s_axil_wstrb``,
``s_axil_araddr``, ``m_axis_tready``): the wires from the north pins over the
middle engine, on which no cell can stand and whose pins B0 may not move.

Second round on the engine
--------------------------

Trial on the A0 engine of ce4155e (``make eco-engine THREADS=4``, a copy of
the stage with ``ECO_ROUNDS=2`` and setup repair by buffers and sizes in the
first round only; not committed). The second round added 36 cells and left
23 pins over 110 ps, and setup at -89.0 ps on its routed wires (-25.9 ps
after the first); after the wide rule 16 pins, and after the threshold swap
setup +12.0 ps with 16 pins over 110 ps, against 9 pins for one round. The
second round's slew buffers cost setup that only the swap won back, and
left more pins over the limit, so the stage keeps one round.

Routed repair
-------------

In the whole run of ce4155e the B0 engine kept 10 pins over 110 ps at SS,
the worst three (200.7 ps) on the net of ``load_slew24431``, a buffer that
the ECO's own round had added and timed from estimates; once routed, its net
to ``rebuffer4734`` and ``_090999_`` turned between M4 and M6 over about
40 um of height. The stage now ends with the layout tool's routed repair
(``eco_routed_repair``, tools/README.rst), which times the routed nets,
buffers and sizes where they miss, routes the change and times it again, and
undoes a round that does not gain. The wide rule is gone: it widened nothing
(the router writes it at the least width), and the net above was one that it
had routed again.

Trials on the A0 engine of df22c1d (``final.def`` SHA-256 3fff9a47..., the
whole runs' engine), ``make eco-engine``, the stage's own count on
openroad's extraction with scan_mode free:

.. list-table::
   :header-rows: 1

   * - trial
     - stage
     - pins over 110 ps
     - setup at SS
     - cells added, resized, moved
   * - 1 (6 threads)
     - 59141e1: one round, wide rule
     - 9, worst ``rebuffer4734/A`` 200.7 ps
     - +10.0 ps after the swap
     - 119, 104, none
   * - 2 (6 threads)
     - wide rule, then the routed repair, 3 rounds
     - 6, worst ``rebuffer4734/A`` 202.4 ps (its net keeps the rule)
     - +6.4 ps, +20.0 ps after the swap
     - 128, 172, 11 (0.540 um)
   * - 3 (6 threads)
     - no wide rule, routed repair, 4 rounds
     - 12, worst ``load_slew24142/A`` 177.0 ps
     - +9.7 ps, +20.0 ps after the swap
     - 132, 170, 12 (0.432 um)
   * - 4 (6 threads)
     - no wide rule, routed repair, 4 rounds and ``-more_rounds``
     - 0
     - +9.7 ps, +20.0 ps after the swap
     - 139, 170, 12 (0.432 um)
   * - 5 (8 threads)
     - as 4, the committed stage
     - 0
     - +9.7 ps, +20.0 ps after the swap
     - 139, 170, 12 (0.432 um)

In trial 4 the repair's own extraction counted 38 pins at or over a limit
before it, kept rounds 1 to 8 and 11 and undid 9, 10 and 12, and ended with
one pin at or over a limit by its count; setup by its extraction stayed
between +0.3 and +1.2 ps from round 2 on. The stage took 561 s at 6 threads
and 498 s at 8.

On the top (trial 5, ``make eco-top THREADS=8`` on the A0 top of df22c1d
with trial 5's B0 engine views), the routed repair kept one round of four
and left 62 pins over 110 ps by the stage's count (worst ``rebuffer41697/A``
at 151.3 ps, the input buffer that the port ``s_axis_tdata[71]`` drives,
then ``load_slew25563/A`` at 141.1 ps), against 48 after the wide rule on
ce4155e; setup +20.3 ps and
hold +7.3 ps after the swap; 472 cells added to 97,237, 392 resized, 231
moved, largest move 1.296 um. The pins left are again the inputs of the
buffers that the north input ports drive over the middle engine: the repair
reported 244 drivers, such as ``m_axis_tready``, whose limit it could not
meet, as no repeater can stand over the engine.

A partial sign-off of trial 5's B0 engine (``signoff run
signoff/dpe_engine_b0.toml --only electrical,slack,frozen --out
build/sig_b0e -j 3``): slack 36 of 36 passed (setup +20.0 ps, hold +5.3 ps),
frozen passed, and slew is over 110 ps on two pins at SS in both modes,
both inputs of clock-tree leaf buffers behind a clock gate, on a net that B0
keeps as in A0::

    fail slew/func/SS: 2 pins over; worst clkbuf_leaf_6__016107_/A 0.1257 ns (at most 0.11), clkbuf_leaf_5__016107_/A 0.125 ns (at most 0.11)

Slew on data nets
-----------------

OpenSTA in openroad, run on the same B0 engine, sign-off's SS parasitics and
``constraints/dpe_engine_b0.func.sdc``, lists the same two pins over 110 ps
(``report_check_types -max_slew -violators``), and ``sta::is_clock`` returns
1 for both and for the gate's root buffer. The SDCs set 160 ps on the design
and ``set_max_transition -data_path 110`` on every clock, which with
propagated clocks the timer also applies to the pins of the clock trees. The
tree is A0's, and [frozen] keeps it with its cells' sizes, so B0 cannot mend
these two pins; the requirement names data nets.

``make data-slew`` (``scripts/data_slew.tcl``) stands in for the slew check
on data nets: it times each mode at SS, TT and FF in openroad, on the
parasitics that sign-off extracted, lists every pin over its limit with
whether it lies in a clock network, and fails on any pin outside one, on a
line of the report that it cannot read, or on a missing input. On trial 5's
B0 engine with the parasitics of its partial sign-off::

    func SS: data slew: 0 data pins and 2 clock-network pins over their limit
    func TT: data slew: 0 data pins and 0 clock-network pins over their limit
    func FF: data slew: 0 data pins and 0 clock-network pins over their limit
    shift SS: data slew: 0 data pins and 2 clock-network pins over their limit
    shift TT: data slew: 0 data pins and 0 clock-network pins over their limit
    shift FF: data slew: 0 data pins and 0 clock-network pins over their limit

On the A0 engine with the B0 SDCs (``DATA_SLEW_LAYOUT=build/dpe_engine`` and
the A0 engine's sign-off parasitics) it fails, exit 2::

    func SS: data slew: 77 data pins and 2 clock-network pins over their limit (...) FAIL data slew: 77 data pins over their limit
    shift FF: data slew: 16 data pins and 0 clock-network pins over their limit (...) FAIL data slew: 16 data pins over their limit

and with a parasitics folder that does not exist::

    func SS: FAIL data slew: build/none/SS.spef is missing
