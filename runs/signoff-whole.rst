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

Run of 5637978
--------------

A second ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of 5637978 rebuilt both levels with the flow figures of the build
before it (engine +1.3 ps setup and +9.3 ps hold, top -9.2 ps and +9.2 ps).
The engine's sign-off said FAIL with 24 checks passed: its slack and record
checks failed only on stale pending rows (setup +6.4 ps, hold +9.0 ps), and
clocks failed on port-register skew at SS (46.9 ps on 5 registers, against
37.0 ps). The first top sign-off was stopped by the machine running out of
memory, and the second ended with the session during DRC, after 4,009 s, so
the top has no verdict from this run. Its judged checks found the scan-input
crossings into engine 0 (since listed as a crossing), 22 slew pins at SS (since
closed by the repair after routing, runs/top-route-repair.rst), -3.4 ps of
setup at the collector's clock gate (closed by the same stage) and the
divider's port skew in shift mode (since listed under ``[[timing.offset]]``).

Run of 5751c86
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of 5751c86, which holds the wide engine M5 straps and the bump feed of
runs/power-grid.rst, the second router call after detailed routing, and no
port-register balancing (runs/engine-port-skew.rst). It took 2 hours 4
minutes: 11 minutes to build both levels, 18 minutes of engine sign-off,
83 minutes of top sign-off (DRC ran last and took most of the final 37) and
11 minutes of own scripts.

The verdicts::

    SIGNOFF FAIL dpe_engine (not signed off): 24 passed; failed: clocks,
    electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

    SIGNOFF FAIL dpe_top (not signed off): 22 passed; failed: drc, lvs,
    slack, electrical; open: ir, levels; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

The engine's clocks check failed only on a stale pending row: its port
skew passed without the balancing step. ``lock`` is N/A because the clean
checkout had no comparison folder beside it; ``signoff lock`` passes in the
working checkout. The record check wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - setup slack, func SS
     - +2.4 ps
     - -7.3 ps (4 of 55,747 endpoints), min_period -3.5 ps at u_engine0
   * - hold slack, FF
     - +9.8 ps
     - +16.0 ps
   * - setup slack, shift SS
     - +1,559 ps
     - +224 ps
   * - coverage, lines and branches
     - 98.6%, 95.5%
     - 99.0%, 97.6%
   * - mutants caught, all and control
     - 90.0%, 90.0%
     - 96.7%, 90.0%
   * - static IR drop (limit)
     - 0.49% VDD (0.4%), VSS passes
     - 6.1% VDD, 6.6% VSS (1.6%)
   * - power at the workload
     - 165.0 mW
     - 1,007.8 mW with six engines
   * - synthesized cells, placed cells
     - 64,457, 79,748
     - 57,394, 104,920 (441,456 with the engines)
   * - router violations, DRC markers
     - 0, 0
     - 0, 484,385
   * - slew pins over 160 ps at SS
     - 6, worst 196.5 ps
     - 3, worst 195.2 ps

Misses of this run
~~~~~~~~~~~~~~~~~~

Slew in the engine, on nets that the router took round the wide M5
straps::

    fail slew/func/SS: 6 pins over; worst _103258_/B 0.1965 ns (at most 0.16)

runs/engine-slew.rst gives the cause and a repair trial that did not
converge.

Slew on the top's clock trunk, and setup in the setup unit::

    fail slew/func/SS: 3 pins over; worst clkbuf_7_4__f_core_clk/A 0.1952 ns (at most 0.16)
    fail setup/func/SS: -0.007258 ns (at least 0), u_setup.u_multiplier.partial_q[0][4]$_DFF_P_/QN
      to u_setup.u_multiplier.pair_q[0][30]$_DFF_P_/D; 4 of 55747 endpoints miss
    fail min_period/func/SS: -0.00354 ns (at least 0), u_engine0/core_clk

runs/top-clock-trunk.rst gives the trunk's cause and the change that cleared
it on a test build. The min_period miss is the engine flow's own -3.5 ps,
which the engine view carries.

A short and DRC markers at the top's vias::

    fail shorts: 1 shorts: VDD to VSS to _000009_ to _000014_
      (the database has no metal on M4 at 848.100 149.556 um)
    fail rule/M4.S.1: 70916 of 'Min. vertical spacing between M4 : 24nm' at (616.98, 161.51) in dpe_top ...
    fail rule/M5.AUX.3: 237698 of 'M5 may not bend' at (616.92, 164.18) in dpe_top ...

The GDS merge joins cells of the same name, and the engine's via
``VIA_VIA45_1_2_58_58`` has a 128 x 96 nm M4 pad since the wider M5 straps,
against 104 x 24 nm in the top's via of that name. Every such top via took
the engine's pad as well. The engine's GDS now names its vias after the
engine. With that, lvs passed 7 of 7 items on the merged GDS of this build.

IR drop. The engine's drop is 0.49% at the clock root. At the top, the
check injects each engine's 262 mA at the middle of each of its 34 M6 pin
shapes, so all of an engine's current enters the grid on one line down its
centre. The worst nodes are those lines, and their drop follows the distance
from the line to the nearest bump column of the net:

.. list-table::
   :header-rows: 1

   * - engine
     - VDD drop
     - VSS drop
   * - 0 and 3 (centre at x = 148.5 um, VDD bumps 2 um away)
     - 21.1 and 21.9 mV
     - 37.2 and 37.1 mV
   * - 1 and 4 (x = 453.4 um)
     - 29.3 and 30.2 mV
     - 41.5 and 41.5 mV
   * - 2 and 5 (x = 758.2 um, VSS bumps 4.5 um away)
     - 38.0 and 38.6 mV
     - 15.3 and 14.5 mV

The top's own cells read at most 11.1 mV (1.76%) on VDD and 10.2 mV (1.61%)
on VSS, also beside those lines. The engine's current is spread over its
area in silicon, so this figure is listed with a 'tool:' reason in
signoff/pending.

Own scripts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state simulation, engine and top
     - 6 passed and 10 passed, 0 failed
   * - scan shift simulation, routed netlists
     - 16 passed (engine) and 20 passed (top), 0 failed
   * - scan input proof (run by hand on this build, added to ``make signoff`` after it)
     - 17 passed (engine) and 84 passed (top), 0 failed
   * - targets
     - passed: SLVT 13.9% engine, 18.1% top, 14.6% block; 520 NoC wires
       without fault; hold buffers 1.8% engine and 6.3% top
   * - flat timing, func SS
     - failed: setup -17.1 ps (``u_regs.tiles_out_q[2]`` to
       ``tiles_out_q[30]``), core_clk balance 76.5 ps (at most 37.0)
   * - flat timing, func FF
     - failed: core_clk balance 62.1 ps; hold +10.5 ps
   * - flat timing, shift SS and FF
     - passed: setup +177.9 ps, hold +10.5 ps

Run of 9257597
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again on a clean
checkout of 9257597, which adds the renamed engine vias, the top's trunk
buffering and chain end (runs/top-clock-trunk.rst) and the scan input proof
to 5751c86. It took 2 hours 4 minutes, as before. The engine is built from
the same inputs as in 5751c86 and gave the same figures.

The verdicts::

    SIGNOFF OPEN dpe_engine (not signed off): 25 passed; open: ir,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

    SIGNOFF FAIL dpe_top (not signed off): 22 passed; failed: clocks; open:
    ir, drc, slack, electrical, levels; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - setup slack, func SS
     - +2.4 ps
     - +16.7 ps, min_period -3.5 ps at u_engine0
   * - hold slack, FF
     - +9.8 ps
     - +16.1 ps
   * - slew pins over 160 ps at SS
     - 6, worst 196.5 ps
     - 2, worst 182.0 ps at ``m_axis_tdata[63]``
   * - port-register skew at SS (at most 37.0 ps)
     - passes
     - 41.5 ps, 144 of 431 registers over
   * - DRC markers
     - 0 in 90 of 450 windows
     - 15,143 in 656 of 3,276 windows
   * - placed cells, hold buffers of cell area
     - 79,748, 1.8%
     - 100,060 (441,456 with the engines), 4.7%

Coverage, mutants, power and IR drop are as in 5751c86. The top's lvs
passes, and its slack and electrical checks fail only on the items in the
table. The own scripts gave 6 and 10 passed in the four-state runs, 16 and
20 in the scan shift, 17 and 84 in the scan input proof, and passed the
targets (SLVT 13.9% engine, 17.1% top, 14.4% block; 520 NoC wires without
fault). Flat timing failed on the core_clk balance (84.3 ps at SS, 50.1 ps
at FF, against 37.0 ps) and read -3.4 ps of setup inside the engines'
filter, the path on which the engine flow reads -3.5 ps.

New misses of this run
~~~~~~~~~~~~~~~~~~~~~~

The trunk buffers spread the top's port registers::

    fail port_skew/func/SS/core_clk: 0.041504 ns (at most 0.037035),
      u_collector.m_axis_tdata[55]$_DFF_P_/CLK at 0.6849, mean 0.6434; 144 of 431 port registers over

DRC at the engine's own vias, seen only in the top's windows::

    fail rule/M4.W.3: 15097 of 'M4 vertical width may not be an even integer multiple of its minimum width'
      at (413.94, 346.78) in dpe_top ...
    fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' at (323.70, 314.94) in dpe_top ...

Both points lie inside engine 4, on the engine's M4 to M5 vias under the
0.216 um M5 straps: ``via4_5_216_96`` has a 96 nm M4 pad, four times the
24 nm minimum width, and a ``VIA45_1_3`` pad stands 24 nm from an M4 wire.
The engine's own DRC ran on 90 of its 450 windows and drew none of these
vias. The merged-via markers of 5751c86 are gone.

Run of f703ffd
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit f703ffd, beside the lock folder, so ``lock`` ran at both levels. At
that commit the target built and signed off A0 alone; the B0 half was added
to it afterwards (7b72011). The engine's build repeated the closure trial a6
exactly (runs/repeatability.rst).

The verdicts::

    SIGNOFF FAIL dpe_engine (not signed off): 26 passed; failed: clocks;
    open: electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

    SIGNOFF FAIL dpe_top (not signed off): 23 passed; failed: clocks; open:
    ir, drc, slack, electrical, levels; not applicable: frozen, antenna,
    rebuilt, faults, record

Engine
~~~~~~

Setup +12.7 ps at SS and hold +10.2 ps at FF, in the flow's report as in
sign-off. IR drop 0.37% on both rails, DRC, LVS, equivalence, the RTL check
and the mutants pass. The misses::

    fail slew/func/SS: 1 pins over; worst _103814_/B 0.162 ns (at most 0.16)
    fail port_skew/func/SS/core_clk: 0.037418 ns (at most 0.037035),
      u_propagate.g_bank[5].data_q[5]$_DFF_P_/CLK at 0.2627, mean 0.2253;
      1 of 148 port registers over
    fail slew/func/TT: 62.78 ps (at most 60),
      u_splat.g_slot[0].age1_word[30]$_DFF_P_/CLK; 1 of 14599 pins over

The two clock misses are new. They came with the clock buffers moved onto
the VDD straps, which met the IR limit, and they were not listed before the
run; signoff/pending now lists them.

Top
~~~

Functional setup +20.8 ps at SS and hold +12.0 ps at FF, the engine view's
min_period, port-register skew (31.6 ps against 37.0 ps, where 9257597 read
41.5 ps), LVS, equivalence and the mutants pass. The clocks check failed on
its pending row alone::

    fail pending/*: nothing fails under the pending row dpe_top:clocks: remove the row

The engine views now give the port registers' mean insertion as the
clock-tree path (runs/top-closure.rst), and the port registers came within
the window. The row is gone since. The misses::

    fail setup/shift/SS: -0.1181 ns (at least 0), scan_en to u_engine0/scan_en;
      2 of 83526 endpoints miss, by 0.2326 ns in all
    fail slew/func/SS: 4 pins over; worst axil_clk_out 0.2592 ns (at most 0.16),
      load_slew25926/A 0.187 ns (at most 0.16)
    fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' at
      (323.70, 314.93) in dpe_top ...
    fail drop/VDD: 6.114 % (at most 1.6), 38.5 mV at u_engine5 (758.22, 277.743)
    fail drop/VSS: 6.5803 % (at most 1.6), 41.5 mV at u_engine1 (453.368, 73.953)
    fail dpe_engine: build/signoff/dpe_engine/report.json says FAIL

The 15,097 markers of M4.W.3 of 9257597 are gone with the 72 nm pads. The
DRC deck drew 656 of the die's 3,276 windows. The top's run took 87
minutes, with DRC ending last.

Own scripts
~~~~~~~~~~~

In the same run, the four-state runs passed (engine 6, top 10), the scan
shift simulation passed every chain (engine 16, top 20), the scan-input
proof passed (engine 17, top 84), and the targets passed (SLVT 10.82%
engine, 12.57% top, 11.12% of the block; 520 NoC wires). Flat timing failed
at both functional corners on the forwarded clock alone::

    axil_clk_out_offset_ps            122.2  FAIL  within 74.1 of the register mean
    core_clk_balance_ps                12.7  ok    at most 37.0, between group means
    setup_slack_ps                     12.7  ok    reported, dpe_top:slack pending

and read -116.7 ps of shift-mode setup at SS on ``scan_en``, as sign-off
did. The flat static drop (``make flat-ir``) failed on both rails::

    total            26.35        4.183        3.765     2.00  FAIL     u_engine5.u_propagate.g_line[0].u_line.u_macro (900.38, 335.98)
    engine share      4.74        0.752        0.677     0.40  FAIL     u_engine3.u_merge.u_samples.u_macro (287.55, 289.66)
    top share        23.93        3.798        3.419     1.60  FAIL     u_engine5 (899.52, 327.42)

for VDD, and 14.28 mV (2.267%), 4.40 mV (0.698%) and 13.48 mV (2.140%) for
VSS. The top's own cells read 2.15 and 1.81 mV. The whole run took 2 hours
28 minutes.


Run of 1e99b3c
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 1e99b3c beside the lock folder, from 09:51. Before the top's sign-off
began, the clone was brought to 84a0fdd, which changes signoff/pending
alone (the top's slew row dropped, its slack row rewritten from a ``--only
slack,electrical`` run on the same layout), and before its B0 half to
f0a861c, which adds a retry for router markers to the ECO script: the engine's
B0 ECO of 1e99b3c had stopped on one M6 short. No input of the A0 builds
differs between the three commits. The B0 layouts were built beside the A0
sign-off with ``make eco-engine eco-top THREADS=8`` in the same clone, which
``signoff-b0`` then found up to date. The engine was built in 5 minutes and
the top in 12; the engine's sign-off took 12 minutes and the top's 71.

The verdicts::

    SIGNOFF OPEN dpe_engine (not signed off): 27 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

    SIGNOFF OPEN dpe_top (not signed off): 26 passed; open: ir, slack,
    levels; not applicable: frozen, antenna, rebuilt, faults, record

    SIGNOFF FAIL dpe_engine_b0 (not signed off): 27 passed; failed: ir;
    open: electrical; not applicable: antenna, rebuilt, levels, faults,
    record

    SIGNOFF FAIL dpe_top_b0 (not signed off): 26 passed; failed: ir,
    levels; open: slack, electrical; not applicable: antenna, rebuilt,
    faults, record

The run ended at 13:09 (3 hours 18 minutes). The B0 top's ir failed because
its configuration name had no 'tool:' row of its own; signoff/pending now
has one (dpe_top_b0:ir).

Engine
~~~~~~

Setup +24.7 ps at SS and hold +10.1 ps at FF, as in the flow's report. DRC,
LVS, clocks, slew, equivalence, the RTL check and the mutants pass. The one
miss::

    fail drop/VDD: 0.43349 % (at most 0.4), 2.73 mV at clkbuf_leaf_0_core_clk (229.878, 80.19)

VSS passes. The buffer stands at the west end of a row beside a luma memory.

Top
~~~

Functional setup +7.9 ps at SS, shift-mode setup, the engine view's
min_period, port-register skew (22.8 ps against 37.0 ps), slew on every
pin, DRC (no M4.S.2 marker), LVS, clocks, equivalence and the mutants pass.
The misses::

    fail hold/shift/TT: -0.003234 ns (at least 0), u_regs.pending_q[467]$_SDFF_PP0_/QN
      to u_setup.active_q[467]$_DFF_P_/D; 7 of 83526 endpoints miss
    fail hold/shift/FF: -0.014913 ns (at least 0), same path; 557 of 83526 endpoints miss
    fail drop/VDD: 6.1159 % (at most 1.6), 38.5 mV at u_engine5 (758.22, 277.743)
    fail drop/VSS: 6.5822 % (at most 1.6), 41.5 mV at u_engine1 (453.368, 73.953)

and levels, which needs the engine to pass. In shift the AXI4-Lite
registers run on core_clk itself, and the routed repair of 1e99b3c timed the
functional mode alone. ba6fb67 repairs both modes; on this same route it met
setup and hold in both modes at every corner, slew and clocks (``--only
slack,electrical,clocks``, runs/top-closure.rst).

Own scripts
~~~~~~~~~~~

Four-state runs passed (engine 6, top 10), the scan shift simulation passed
every chain (engine 16, top 20), the scan-input proof passed (engine 17, top
84), and the targets passed (SLVT 11.15% engine, 13.00% top, 11.46% of the
block; 520 NoC wires; hold buffers 1.48% and 2.75% of cell area). Flat timing
passed at SS in both modes and at FF in shift, and failed at FF in the
functional mode on the SRAM clock lead alone::

    sram_lead_u_engine0                39.6  FAIL  from 25.0 to 35.0, 23 SRAMs
    core_clk_balance_ps                11.2  ok    at most 37.0, between group means
    axil_clk_out_offset_ps             55.7  ok    within 74.1 of the register mean

At SS it read setup +7.8 ps, core_clk balance 13.5 ps and the
``axil_clk_out`` offset 61.8 ps. The lead follows the SRAM branch buffers
that the routed engine's stage moves, with the hold it mends after them.

The flat drop (``make flat-ir``) stopped before solving::

    flat-ir: error: via VIA45_1_3_58_58_pad72_end2 is not symmetric, so it would change when mirrored

The memory bar vias that stop short of a bar's end are not symmetric, and
the script placed the engine's vias unturned in the mirrored north row. The
script now writes each via once for each orientation of the engines; its run
on this build is in runs/top-ir-flat.rst.

B0
~~

The B0 engine met setup (+8.5 ps) and hold (+5.1 ps, with B0's 10 ps hold
uncertainty), and missed B0's 110 ps slew limit on 16 pins (worst
``_087357_/A`` at 122.1 ps) and the A0 engine's IR drop (0.434%). Its ECO
added 149 cells (0.19%), resized 108, moved one by 0.54 um, and left hold
buffers at 1.48% of cell area (``make eco-checks``). The B0 top's ECO added
1,350 cells (1.49%) and resized 628, but moved ``load_slew35605`` by 7.614 um
against 3 um, which ``make eco-checks`` fails. The B0 top's sign-off
passed lock, design, bench, coverage, equivalence, the RTL check, frozen,
DRC, LVS, routing, clocks and the mutants, and missed B0's slew limit on 32
pins (worst ``m_axis_tdata[73]`` at 155.7 ps), min_period by 8.4 ps from the
B0 engine view, shift-mode hold by 3.8 ps at FF on 16 endpoints, IR as in A0,
and levels, since the B0 engine fails. ``make equiv-eco`` proved B0
equivalent to A0 at both levels (the equivalence check, exit 0).

Run of af27689
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit af27689 beside the lock folder, from 16:16. Before the top's sign-off
began, the clone was brought to cc2a84b, which changes signoff/pending and
records under runs/ alone: the flow's report of the routed top had shown the
functional setup miss below, and its row was added. The B0 layouts were built
beside the A0 own scripts with ``make eco-engine eco-top THREADS=8`` in the
same clone, which ``signoff-b0`` then found up to date. By the files' times,
the engine's layout was written at 16:20 and the top's at 16:35, the engine's
sign-off ended at 16:53 and the top's at 18:21.

The A0 verdicts::

    SIGNOFF PASS dpe_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF OPEN dpe_top (not signed off): 27 passed; open: ir, slack; not
    applicable: frozen, antenna, rebuilt, faults, record

Engine
~~~~~~

The engine signs off. Setup +6.2 ps at SS and hold +10.3 ps at FF, as in the
flow's report and in trial e15b, which this build repeats exactly
(runs/engine-closure.rst). The drop reads 0.367% on VDD and 0.368% on VSS,
both at the sample memory (``u_merge.u_samples.u_macro``); the worst slew is
155.7 ps at ``load_slew24306/A`` against 160 ps; port-register skew 28.8 ps
against 37.0 ps at SS; DRC (258 rules), LVS, equivalence, the RTL check,
gate-level simulation and the mutants pass.

Top
~~~

Hold +12.3 ps, shift-mode setup and hold, slew (worst 155.6 ps at
``load_slew25928/A``), port-register skew (core_clk 29.8 ps against 37.0 ps,
axil_clk 5.5 ps, noc_clk 8.8 ps), clock slew, DRC, LVS, equivalence, levels
(the engine passes) and the mutants pass. The engine view's minimum period
passes with 0.6 ps in hand. The misses::

    fail setup/func/SS: -0.014867 ns (at least 0), m_axis_tready to u_collector.u_output_gate.u_icg/ENA; 4 of 55747 endpoints miss, by 0.01922 ns in all
    fail drop/VDD: 4.5646 % (at most 1.6), 28.8 mV at u_engine5 (758.22, 277.743)
    fail drop/VSS: 4.5135 % (at most 1.6), 28.4 mV at u_engine1 (453.368, 73.953)

The setup miss and the trial of its fix are in runs/top-closure.rst. The
drop check still injects each engine's current at its pin-shape middles
('tool:' row); with the 2.0 um M8 and M9 straps it reads 4.56% and 4.51%
where 1e99b3c read 6.12% and 6.58%.

Own scripts
~~~~~~~~~~~

The four-state runs, the scan shift simulation of every chain, the
scan-input proof and the targets passed (SLVT 11.79% engine, 10.85% top,
11.64% of the block). Flat timing passed in shift at both corners and in the
functional mode at FF (hold +10.3 ps, core_clk balance 33.0 ps, SRAM clock
lead 33.5 ps within 25 to 35 ps, ``axil_clk_out`` offset 37.9 ps), and failed
in the functional mode at SS on the core clock balance::

    setup_slack_ps                    -17.4  ok    reported, dpe_top:slack pending
    core_clk_insertion_top            650.9  ok    reported, mean of 26042 registers
    core_clk_insertion_u_engine1      599.2  ok    reported, mean of 14599 registers
    core_clk_insertion_u_engine0      638.8  ok    reported, mean of 14599 registers
    core_clk_balance_ps                51.8  FAIL  at most 37.0, between group means

The middle column of engines (1 and 4) is clocked 52 ps before the top's
registers at SS, the west column 12 ps and the east 38 ps; in 1e99b3c the
spread was 13.5 ps. The tree of this top was not traced further.

B0
~~

Before the B0 sign-offs the clone's signoff/pending was brought to the
version of 5f1a683 (rows only); its build inputs stayed those of af27689.
The B0 engine's ECO repeated trial e15b's: 152 cells added (0.19%), 108
resized, largest move 1.728 um, hold buffers 1.39% of cell area, the ECO's
own setup -61.5 ps after its round and -8.6 ps after the threshold swap. The
B0 top's ECO added 977 cells (1.05%), resized 1,571, brought 14 cells back to
their A0 sites before the legalizer, and left hold buffers at 3.60%, but the
legalizer then moved ``load_slew30979`` by 3.240 um against 3 um (``make
eco-checks`` fails it); its own setup stayed at -17.3 ps, the A0 top's miss.

::

    SIGNOFF OPEN dpe_engine_b0 (not signed off): 28 passed; open: electrical;
    not applicable: antenna, rebuilt, levels, faults, record

The B0 engine met setup (+1.7 ps), hold (+5.3 ps with B0's 10 ps hold
uncertainty) and its drop, and missed B0's 110 ps on 23 pins at SS (worst
``rebuffer15832/A`` at 156.5 ps), 10 at TT and 7 at FF.

The B0 top's sign-off had not ended when this record was written. Its
checks that had ended by then::

    fail slew/func/SS: 66 pins over; worst load_slew25928/A 0.1556 ns (at most 0.11), load_slew25919/A 0.1478 ns (at most 0.11)
    fail slew/func/TT: 4 pins over; worst load_slew25928/A 0.1305 ns (at most 0.11)
    fail slew/func/FF: 2 pins over; worst load_slew25928/A 0.1193 ns (at most 0.11)
    fail setup/func/SS: -0.007919 ns (at least 0), m_axis_tready to u_collector.u_output_gate.u_icg/ENA; 2 of 55747 endpoints miss
    fail min_period/func/SS: -0.01832 ns (at least 0), u_engine0/core_clk; 6 of 6 endpoints miss

The shift mode reads the same slew counts (67 pins at SS). The setup miss
is A0's gate path, 7.0 ps less deep after the ECO; the minimum period is the
B0 engine view's 759.0 ps. By 20:05 the B0 top had also passed lock, size,
structure, placement, bench, design, crossings, coverage, equivalence,
parasitics, the RTL check, corners, grid, frozen (the A0 start's ports,
pins, outline, clock tree and logic), macros, gate-level simulation, power,
LVS, exceptions, clocks, constrained, sdc, the mutants and routing, and its
IR check read 4.565% and 4.514% under the 'tool:' row. DRC, levels, goals,
the verdict, ``make eco-checks`` as the make target runs it, and ``make
equiv-eco`` of this run had not ended, and are not recorded.

Run of ce4155e
--------------

The run started at 21:16 on a clean clone of 34ac9ac beside the lock folder,
on a new machine with an empty ``build/``, as the steps of ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` overlapped so that one whole sign-off ran
at a time: ``make final-engine``, then ``make final-top`` beside the engine's
sign-off (``signoff run ... -j 7 --record``), then the top's sign-off beside
``make eco-engine eco-top`` and the own scripts, then the B0 sign-offs and
``make eco-checks equiv-eco``. Before the B0 stage began, the clone was
brought to ce4155e, whose changes are the B0 stage's alone (eco/eco.mk,
eco/eco.tcl and tools/view_parasitics.tcl, runs/eco-b0.rst); the A0 builds'
recorded inputs are those of 34ac9ac. A first start of ``make eco-engine``
on fe3c8a8 was stopped before it ended, and the stage was run again from
its start. Before each sign-off the clone's signoff/pending was edited as
below, and nothing else. By the run's step log: engine built 21:22, top built 21:41, engine's sign-off
ended 21:45, B0 engine built 21:55, B0 top built 22:03, top's sign-off ended
23:52.

The A0 verdicts::

    SIGNOFF PASS dpe_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF OPEN dpe_top (not signed off): 27 passed; open: ir, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Engine
~~~~~~

The engine repeats af27689 exactly: ``runs/signoff.csv`` was written again
with the same figures (setup +6.165 ps at SS, hold +10.269 ps at FF, IR
drop 0.368%, 79,078 placed cells, 600,933 um of wire), and port-register
skew 28.8 ps against 37.0 ps at SS. The routed engine's ``final.def`` of the
later build of df22c1d (below) has the same SHA-256 (3fff9a47...).

Top
~~~

Before the top's sign-off, the row ``dpe_top:slack`` was taken out of the
clone's signoff/pending, since the flow's report of the routed top read
setup +17.2 ps and hold +12.3 ps, and a row ``dpe_top:electrical`` was added
for the one pin that the fourth round of the routed repair had left over
160 ps. Sign-off met setup in all 36 slack items (+17.3 ps at SS, the
collector's output gate), hold (+12.3 ps), the engine view's minimum period
(+0.644 ps), port-register skew (core_clk 19.9 ps, axil_clk 5.6 ps, noc_clk
8.8 ps at SS), clock slew, DRC (0 violations), LVS, equivalence, levels and
the mutants. Open::

    fail slew/func/SS: 1 pins over; worst rebuffer41743/A 0.1631 ns (at most 0.16)
    fail slew/shift/SS: 1 pins over; worst rebuffer41743/A 0.1631 ns (at most 0.16)
    fail drop/VDD: 4.5646 % (at most 1.6), 28.8 mV at u_engine5 (758.22, 277.743)
    fail drop/VSS: 4.5135 % (at most 1.6), 28.4 mV at u_engine1 (453.368, 73.953)

The slew pin is the buffer that the input ``s_axis_tdata[40]`` drives over
the middle engine (runs/top-closure.rst). The 'tool:' row of the drop check
was tried again with signoff 1.6d: ``signoff run signoff/dpe_top.toml
--only ir`` on this build gave the same 4.56% and 4.51%.

Own scripts
~~~~~~~~~~~

The four-state runs, the scan shift simulation, the scan-input proof and the
targets passed. Flat timing passed in shift at both corners and in the
functional mode at FF, and failed in the functional mode at SS on the core
clock balance (52.1 ps against 37.0 ps) and on setup at the stream output
``m_axis_tdata[19]`` (-6.8 ps), which sign-off reads at +54.4 ps; the cause
of both is in runs/top-closure.rst. ``make flat-ir`` ran first beside the
top's sign-off, which empties the folder whose power file it reads, and
failed for want of it; it was run again after the sign-off (below).

``make flat-ir`` after the top's sign-off read the same figures as on
af27689: VDD 1.295% in all, 0.924% in the top's grid and 0.575% for the
engines' share; VSS 1.499%, 1.248% and 0.630%. It fails on the engines'
share alone (runs/top-ir-flat.rst).

Memory. The first B0 engine sign-off ran beside ``make flat-ir`` and a
partial sign-off of the build of df22c1d (below), and the kernel's
out-of-memory killer stopped its main process (9.5 GB) at 00:04; the B0 top's
sign-off, which had just started after it, was stopped by hand with the
partial run, and both B0 sign-offs were run again in order from 00:05. The
killed run had counted B0 slew on the engine before it stopped (below).

B0 of ce4155e
~~~~~~~~~~~~~

The B0 ECO is that of ce4155e: both levels' rounds and final parasitics are
extracted with the cuts' resistance, and the B0 engine views carry the port
registers' clock-tree path and the timing settings (runs/eco-b0.rst). Before
the B0 sign-offs the row ``dpe_top_b0:slack`` was taken out of the clone's
signoff/pending, since the B0 engine view gave 730.70 ps and the B0 top's
ECO read setup +20.3 ps.

``make eco-checks`` (run by hand after the ECOs, and again by the run's
last step) passes at both levels: the engine's ECO added 119 cells (0.15%),
resized 104 and moved none, with hold buffers at 1.39% of cell area; the
top's added 142 cells (0.15%), resized 123 and moved ``load_slew26987``
0.162 um at most, with hold buffers at 3.49%.

::

    SIGNOFF OPEN dpe_engine_b0 (not signed off): 28 passed; open: electrical;
    not applicable: antenna, rebuilt, levels, faults, record

The B0 engine meets setup (+10.0 ps at SS, the ECO's own figure after its
threshold swap to the tenth of a ps), hold (+5.3 ps with B0's 10 ps hold
uncertainty), the drop (0.368%), DRC, LVS, frozen and equivalence. Slew is
over 110 ps on 10 pins at SS, 4 at TT and 4 at FF, where af27689's B0 had
23, 10 and 7::

    fail slew/func/SS: 10 pins over; worst rebuffer4734/A 0.2007 ns (at most 0.11), _090999_/A2 0.1994 ns (at most 0.11)

The worst three pins are on a net that the ECO made: its round put
``load_slew24431`` (``BUFx4f``) behind ``rebuffer4735``, which it sized down
from ``BUFx3_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL``, and the new buffer's
net reads 200.7 ps at SS once routed. In A0 these pins were under 110 ps
(none of them among the 80 pins that the ECO counted over the limit before
its round). One ECO round cannot see what its own new nets read once routed,
and a second round was not tried on this A0.

::

    SIGNOFF OPEN dpe_top_b0 (not signed off): 27 passed; open: ir,
    electrical, levels; not applicable: antenna, rebuilt, faults, record

The B0 top meets setup (+16.0 ps at SS on A0's gate path), hold (+7.3 ps
with B0's 10 ps hold uncertainty), the B0 engine view's minimum period
(+10.0 ps; it missed by 18.3 ps on af27689), frozen (the A0 start's ports,
pins, outline, clock tree and logic), equivalence, DRC, LVS, clocks and the
mutants. Open::

    fail slew/func/SS: 51 pins over; worst load_slew25563/A 0.1455 ns (at most 0.11), load_slew25601/A 0.1409 ns (at most 0.11)
    fail slew/func/TT: 2 pins over; worst load_slew25563/A 0.1202 ns (at most 0.11)
    fail drop/VDD: 4.5651 % (at most 1.6), 28.8 mV at u_engine5 (758.22, 277.743)
    fail levels: dpe_engine build/signoff/dpe_engine_b0/report.json says OPEN

The shift mode counts the same slew. ``make eco-checks equiv-eco``, the
run's last step, ended at 01:53: the ECO limits pass as above, and the
equivalence check found both B0 netlists equivalent to their A0 netlists
(exit 0, scan_en held at 0). The run ended at 01:53.

Build of df22c1d (A0, partial sign-off)
---------------------------------------

A clean clone of df22c1d, which adds the engines' clock delays and the wide
rule to the routed top's repair and writes the engine views with the timing
settings, was built with ``make final-engine final-top THREADS=8`` beside
the run above (22:37 to 22:57). The engine's ``final.def`` is that of the
whole run; its slow view's minimum period is 735.49 ps (740.06 ps before).
The routed top's repair read setup +14.1 ps and hold +12.3 ps after three
rounds with no pin over 160 ps, and repeats the trial of the same repair on
the whole run's route (runs/top-closure.rst). Its sign-off was run only in
part, beside the whole run::

    signoff run signoff/dpe_top.toml --only slack,clocks,electrical,corners,parasitics,sdc,lvs,equiv --out build/sig_w3 -j 4

    SIGNOFF PARTIAL dpe_top (not signed off): 8 passed

with the clone's signoff/pending less ``dpe_top:slack``. Setup +12.8 ps at
SS (``m_axis_tready`` into the output gate's enable), hold +12.3 ps, the
engine view's minimum period +5.2 ps, slew within 160 ps (worst
``rebuffer41697/A`` at 151.1 ps), port-register skew 20.7 ps, LVS and
equivalence pass. A second partial run (DRC, routing, placement, grid and
the rest) was stopped at 00:04 for memory, before any of its checks ended,
so DRC, levels, IR and the simulations of this build were not run.
``make flat-timing`` on it passed shift at both corners and func at FF
(core_clk balance 12.4 ps) and failed func at SS on setup alone (-7.3 ps at
``m_axis_tdata[19]``, see runs/top-closure.rst), with the core_clk balance
at 28.4 ps against 37.0 ps.

Run of 9637512 (release 1.0)
----------------------------

The run started at 02:43 on a clean clone of 59141e1 beside the lock folder,
with an empty ``build/``, as the steps of ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` overlapped so that one whole sign-off ran at a time:
``make final-engine``; ``make final-top`` beside the engine's sign-off
(``signoff run ... -j 7 --record``); the own A0 scripts (``make -k xcheck
scan-sim scan-proof check-targets flat-timing``) and the B0 ECOs beside the
top's sign-off; the B0 engine's sign-off; ``make flat-ir`` beside the B0
top's sign-off; then ``make eco-checks equiv-eco`` and ``make data-slew``.
The B0 stage waited until the clone had been brought to 098540a (the ECO's
routed repair, runs/eco-b0.rst) and then to 9637512 (``make data-slew`` and
the B0 rows of signoff/pending); neither changes an input of the A0 builds,
whose recorded inputs are those of 59141e1, and ``make signoff`` on 9637512
finds them up to date. signoff/pending was not edited in the clone otherwise.
By the run's step log: engine built 02:49, top built 03:05, engine's
sign-off ended 03:11, own A0 scripts 03:23, B0 engine built 04:09, B0 top
built 04:18, top's sign-off ended 05:02, B0 engine's sign-off 05:27,
``make flat-ir`` 05:50, B0 top's sign-off 07:16, and ``make eco-checks
equiv-eco`` 07:18. ``make data-slew`` ran by hand beside the B0 top's DRC
(06:38 to 06:40), ``make views-a0 THREADS=4`` beside its sign-off (06:08 to
06:13) and ``make views-b0 THREADS=4`` after it (07:18 to 07:21).

The layouts are those of df22c1d: the top's ``final.def`` has the SHA-256 of
that build (e49188f9...), and the engine's that of every run since af27689
(3fff9a47...). The B0 engine's ``final.def`` (d06d509e...) is that of the
ECO trial at 8 threads in runs/eco-b0.rst.

The verdicts::

    SIGNOFF PASS dpe_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF OPEN dpe_top (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

    SIGNOFF OPEN dpe_engine_b0 (not signed off): 28 passed; open:
    electrical; not applicable: antenna, rebuilt, levels, faults, record

    SIGNOFF OPEN dpe_top_b0 (not signed off): 27 passed; open: ir,
    electrical, levels; not applicable: antenna, rebuilt, faults, record

A0
~~

The engine repeats af27689 and ce4155e: setup +6.165 ps at SS, hold
+10.269 ps at FF, IR drop 0.367% and 0.368%, port-register skew 28.8 ps, no
pin over 160 ps (worst ``load_slew24306/A`` 155.7 ps).

The top passes every check but the IR drop, whose row is a 'tool:' row::

    fail drop/VDD: 4.5646 % (at most 1.6), 28.8 mV at u_engine5 (758.22, 277.743)
    fail drop/VSS: 4.5135 % (at most 1.6), 28.4 mV at u_engine1 (453.368, 73.953)

Setup +12.8 ps at SS (``m_axis_tready`` into the output gate's enable), the
output ``m_axis_tdata[19]`` +55.7 ps, the engine view's minimum period
+5.2 ps, hold +12.3 ps at FF; no pin over 160 ps at any corner (worst
``rebuffer41697/A`` 151.1 ps at SS); port-register skew 20.7 ps
(``core_clk``), 5.5 ps (``axil_clk``) and 9.6 ps (``noc_clk``) at SS; DRC
(258 rules, 656 windows, 6,654 s), LVS, equivalence, levels and goals pass.
The mutants check passes with 29 of 30 caught and 18 of 20 control mutants
caught; the survivors are those of earlier runs (engine 21, 31, 92, 100; top
24, 92, 104; runs/mutant-survivors.rst).

Own scripts (``own.log`` of the run): ``xcheck``, ``scan-sim``,
``scan-proof`` and ``check-targets`` pass (SLVT 11.79% engine, 12.04% top,
11.84% of the block). ``flat-timing`` fails on ``func-slow`` alone::

    setup_slack_ps                     -7.3  FAIL  at least 0
    core_clk_balance_ps                28.4  ok    at most 37.0, between group means

and passes ``func-fast`` (hold +10.3 ps, balance 12.4 ps), ``shift-slow`` and
``shift-fast``. The same script in ``sta`` reads +6.2 ps at SS
(runs/flat-timing.rst). ``make flat-ir`` (exit 2) repeats ce4155e's figures: VDD
1.295% in all, 0.924% in the top's grid, 0.575% engine share; VSS 1.499%,
1.248% and 0.630%; it fails on the engines' share alone.

B0
~~

The ECO of 098540a ends with the layout tool's routed repair. Its logs of
this run repeat the trial at 8 threads: the engine's round left 30 pins over
110 ps by the stage's count, the routed repair none, and setup +20.0 ps
after the threshold swap; the top's left 62 pins (worst ``rebuffer41697/A``
151.3 ps, behind the port ``s_axis_tdata[71]``) and setup +20.3 ps.
``make eco-checks`` passes at both levels::

    PASS largest_move: 0.432 um at load_slew16510 over 79099 kept cells, 170 resized, against 3.0 um
    PASS added_cells: 139 added and 0 removed of 79099 cells, 0.18% against 4.0%
    PASS hold_share: 2099 hold buffers, 166.0 of 11914.2 um2 of cell area, 1.39% against 7.0%
    PASS largest_move: 1.296 um at rebuffer8540 over 93281 kept cells, 392 resized, against 3.0 um
    PASS added_cells: 472 added and 0 removed of 93281 cells, 0.51% against 4.0%
    PASS hold_share: 6970 hold buffers, 602.7 of 17386.2 um2 of cell area, 3.47% against 7.0%

and ``make equiv-eco`` ended equivalent (exit 0) at both
levels (``scan_en`` held at 0).

The B0 engine passes 28 checks, frozen (ports, pins, outline, clock tree
and logic), DRC, LVS and equivalence among them: setup +20.0 ps at SS, hold
+5.3 ps at FF with B0's 10 ps hold uncertainty, IR drop 0.368%. Slew is over
110 ps on two pins at SS in both modes and on none at TT or FF::

    fail slew/func/SS: 2 pins over; worst clkbuf_leaf_6__016107_/A 0.1257 ns (at most 0.11), clkbuf_leaf_5__016107_/A 0.125 ns (at most 0.11)

Both are inputs of clock-tree leaf buffers behind a clock gate, on A0's tree,
which [frozen] keeps; the 'tool:' row and its stand-in, ``make data-slew``,
are in runs/eco-b0.rst.``make data-slew`` on the run's B0 engine and
sign-off parasitics passes, exit 0::

    func SS: data slew: 0 data pins and 2 clock-network pins over their limit
    shift SS: data slew: 0 data pins and 2 clock-network pins over their limit

and 0 and 0 at TT and FF in both modes.

The B0 top passes 27 checks: setup +10.6 ps at SS (A0's gate path), the
output ``m_axis_tdata[19]`` +66.3 ps, the B0 engine view's minimum period
+19.8 ps (its view reads 720.9 ps), hold +7.3 ps at FF, port-register skew
20.7 ps, frozen, equivalence, DRC, LVS, clocks and the mutants. Open::

    fail slew/func/SS: 64 pins over; worst rebuffer41697/A 0.1513 ns (at most 0.11), load_slew25563/A 0.1411 ns (at most 0.11)
    fail slew/func/TT: 4 pins over; worst rebuffer41697/A 0.1241 ns (at most 0.11), load_slew25563/A 0.1146 ns (at most 0.11)
    fail slew/func/FF: 1 pins over; worst rebuffer41697/A 0.112 ns (at most 0.11)
    fail levels: dpe_engine build/signoff/dpe_engine_b0/report.json says OPEN

and the IR 'tool:' row (4.56% and 4.51%, as A0). The shift mode counts the
same slew. ``rebuffer41697`` is the input buffer that the port
``s_axis_tdata[71]`` drives straight, on a net that A0's routed repair gave
wider M7 spacing; the ECO's own count also names it first (151.3 ps). The
clone's row for this check, read by the run, named ``load_slew25601/A`` at
140.7 ps as the ECO's worst; that was a misreading of the ECO's list, and
the row was corrected after the run.

Hand-off views: ``make views-a0`` and ``make views-b0`` wrote every view of
both levels of both revisions into ``build/handoff/`` and copied each
level's sign-off reports, which they accept only from a run that read the
same ``final.def`` and GDS.

Run of 9c4c754 (A0 and the B0 engine)
-------------------------------------

A clean clone of 9c4c754 with an empty ``build/`` ran ``.ci/run`` and then
the A0 steps of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, one
sign-off at a time: the engine's sign-off, the top's sign-off beside the own
A0 scripts and the B0 ECOs, ``make flat-ir`` beside the B0 engine's
sign-off. The B0 top's sign-off was not run, for lack of time. By the step
log: CI ended 10:47, engine's sign-off 11:07, own scripts 11:18, B0 engine
built 11:28, B0 top built 11:38, top's sign-off 12:46, ``make flat-ir``
13:03, B0 engine's sign-off 13:05.

All four layouts repeat the release run's by SHA-256 of ``final.def``
(engine 3fff9a47..., top e49188f9..., B0 engine d06d509e..., B0 top
7f04f682...).

- ``make ci``: 24 passed, 0 failed, ``slack-top`` open as listed (placed top
  -26.1 ps with ideal clocks, hold +4.4 ps).
- A0 engine: SIGNOFF PASS, 28 passed (setup +6.165 ps, hold +10.269 ps).
- A0 top: SIGNOFF OPEN, 28 passed, open only ir, the 'tool:' row (setup
  +12.782 ps, hold +12.335 ps).
- Own A0 scripts: xcheck, scan-sim, scan-proof, check-targets and the four
  flat timing runs pass (setup +5.2 ps at SS, hold +10.3 ps at FF).
  ``make flat-ir`` passes: VDD 1.295%, top share 0.924%, engine share
  0.391%; VSS 1.499%, 1.248%, 0.386%.
- B0 engine: SIGNOFF OPEN, 28 passed, open only electrical, the 'tool:' row
  (setup +20.0 ps, hold +5.3 ps).

Not run in this clone: the B0 top's sign-off, ``eco-checks``,
``equiv-eco``, ``flat-timing-b0``, ``data-slew`` and ``flat-ir-b0`` (the
first three were started and stopped at the end of the session). Since the
B0 layouts are the release run's, those figures stand as recorded for
9637512 and in runs/flat-timing.rst and runs/top-ir-flat.rst.
