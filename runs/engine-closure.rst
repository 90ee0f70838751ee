Engine closure by class
=======================

The whole sign-off of 9257597 left the engine OPEN on slew and IR drop, with
the flow's own report reading -3.5 ps of setup where sign-off read +2.4 ps,
and the top's DRC finding markers at the engine's own M4 to M5 vias. This
record takes each class at its cause. Every trial below is a full engine
build (``make final-engine THREADS=8``) from the synthesized netlist of the
frozen RTL, in a clone of its own, checked with ``signoff run
signoff/dpe_engine.toml --only slack,electrical`` (and ``--only ir``) into a
folder of its own. A rebuild of 3bb564b at eight threads gave the layout of
9257597 again: the same final DEF hash, the same flow figures (-3.54 ps
setup, +10.5 ps hold) and the same six slew pins.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change on top of the one above
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - pins over 160 ps at SS
     - IR drop VDD
   * - base
     - 3bb564b
     - -3.54 / +10.5
     - +2.4 / +9.8
     - 6, worst 196.5 ps
     - 0.486%
   * - a2
     - 72 nm pads on the memory bars, final extraction as sign-off's, clock
       buffers on the VDD straps, slew rounds on the final global routes
     - -4.35 / +10.6
     - not run
     - 7, worst 184.7 ps
     - 0.37% (VSS 0.37%)
   * - a3
     - scan flops free to change drive and Vt
     - +16.45 / +9.33
     - +16.5 / +9.3
     - 7, worst 186.3 ps
     - not run
   * - a4
     - estimates from the extraction rules at every step
     - +8.67 / +5.69
     - +8.8 / +5.7
     - 1, 168.8 ps
     - not run
   * - a5
     - timing repair before the slew rounds, rounds until none is over
     - +12.28 / +8.88
     - +12.4 / +8.9
     - 1, 161.8 ps
     - 0.37% (VSS 0.37%)
   * - a6
     - the rounds aim at 96 ps (a 40% margin) in place of 110 ps
     - +12.66 / +10.20
     - +12.7 / +10.2
     - 1, 162.0 ps
     - not run

Flow against sign-off (setup of the propagation filter)
-------------------------------------------------------

On the layout of 3bb564b the flow read -3.54 ps on
``depth_2_q[52]`` to ``product_low_q[3][14]`` and sign-off +4.8 ps on the same
path. Timing the same database with the same libraries and SDC in the layout
tool, once with each parasitics file, separated the cause:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slack of the path
   * - the flow's own extraction (6_final.spef)
     - -3.54 ps
   * - sign-off's SS extraction
     - +4.60 ps
   * - openroad's extractor, cut resistance left at zero
     - +6.49 ps

The layout tool's extractor gives 2 to 10% more net capacitance than
openroad's on the same routes (1.46 against 1.33 fF at the flop output,
10.32 against 10.09 fF at ``_075925_``), and sign-off adds 17.2 ohm a cut on
V1 to V3 and 11.8 ohm on V4 and V5. The finished layout is now extracted by
openroad with the cut resistance of the platform's RC settings
(``scripts/extract_final.tcl``). Its SPEF is the same file as sign-off's SS
parasitics, byte for byte but the date, and the final report, flat timing
and the engine views read it. From a3 on, the flow and sign-off agree within
0.2 ps.

Setup at its cause
------------------

With the agreement in place, the a2 layout read -4.35 ps, on a different
path: ``u_splat.bank_write_slot[2]`` fans out through a 13-inverter tree to
the write data of every bank, and starts on an SDFHx1 RVT flop at 107 ps
clock to output. The filter path of the base also starts on an SDFHx1 RVT
flop (101 ps). Every scan flop was barred from repair by the layout steps'
cell list (``SDF*``), so no repair could change a launch flop's drive or Vt.
The list now bars only the falling-edge SDFL and the x4 drive, as for the
plain flops, and a3 met setup by 16.5 ps at sign-off.

Slew at its cause
-----------------

The six pins of the base were on nets between the bank logic in the macro
channels (x = 63 to 75 um and 108 to 121 um) and the logic east of them, at
the height where the two rows of banks meet. The global router's own guides
already took them round the congestion at the bank pins (up to 132% of what
detailed routing can fill near (120.8, 45) um), at two to four times their
direct length, after the repair at global routing had buffered them for their
first routes. Two causes were found and fixed, and two more attempts made on
what was left:

- Each incremental global route after a repair took some repaired nets round
  the congestion again. A step after global routing
  (``flow/common/route_grt_post.tcl``) repairs timing first and then repeats
  slew repair on the final guides until no pin is over the limit.
- The estimates before extraction came from the platform's layer figures
  alone. With the extraction rules read at every step, the same rounds see
  the nets as extraction will: a4 had one pin over the limit where a3 had
  seven.
- Timing repair runs before the slew rounds, and the rounds go on until no
  pin is over the limit (a5), since the timing repair's own incremental route
  had lengthened nets after the last round. One pin was left at 161.8 ps.
- The rounds aim at 96 ps in place of 110 ps (a6). One pin was left at 162.0
  ps, on another net of the same kind: ``_102921_/E`` in a5 and
  ``_103814_/B`` in a6 are channel nets that detailed routing took 35 to 40%
  beyond their global-route guides.

The last pin stays open. The routed-layout ECO that the B0 revision runs
(hold and slew to 110 ps on the routed database) is the step that can mend it
without a new route of the whole engine.

IR drop at its cause
--------------------

The drop check of the base put its worst VDD node at the clock root
``clkbuf_0_core_clk`` (155.7, 64.5 um), at the west end of a rail segment in
a macro channel, about a micron along an 18 nm M2 rail from the nearest via
stack; the next worst were the SRAM branch buffers at the same kind of spot.
After the tree is built, each clock buffer within 2 um of a VDD strap's
centre line is now moved onto it before legalization
(``flow/dpe_engine/cts_post.tcl``). The worst drop fell from 0.486% to 0.37%
on both rails in a2.

Memory bar vias
---------------

The grid sized each via onto a memory's 96 nm M4 supply bar to the bar, so
its M4 pad was 96 nm tall, an even multiple of the 24 nm M4 width (M4.W.3).
The memories' own layouts are empty, so the pad stands alone in the GDS. A
step after the grid (``flow/dpe_engine/pdn_post.tcl``) replaces each of the
12,567 such vias by one with a 72 nm pad and one row of cuts, inside the bar.

The flow's own deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) was
run on the whole engine GDS reduced to M2 to M6 and V2 to V5
(``scripts/gds_layers.py``), because the full deck on all layers had not left
its cell-layer rules after an hour on a shared machine. On the base engine it
found 6 markers of M4.W.3 and 72 of M4.S.2, on a6 none of M4.W.3 and still 72
of M4.S.2. The M4.S.2 markers stand at the memories' pin edges (x = 17.752 to
17.776 um in bank 0): a strap that crosses the end of a bar got a via whose
pad reaches the bar's end, 24 nm from the router's wire to the memory pin
beside it, against 40 nm. Dropping those 549 vias in ``pdn_post.tcl`` was
tried on 61111ac. Two eight-thread builds of that commit agreed exactly
(setup -6.31 ps, hold +8.59 ps in the flow's report), and both missed setup on
a new path (``u_splat.g_bank[7].captured[35]`` to
``u_splat.g_slot[1].age1_word[48]``), where a6 had met it by 12.7 ps. The
change moved the whole placement and route, and the engine's setup margin
follows such moves by about 20 ps. The vias were kept, and M4.S.2 stays
listed. Both decks also list M4.S.5,
M5.S.5, M4.S.3, M4.S.4 and V4.M5.AUX.2 markers (7,615 on a6), which the
base layout had as well; the top's sign-off of 9257597 took those classes as
a stock block's and failed only M4.W.3 and M4.S.2. The top's windows count
many more M4.W.3 markers (15,097) than the engine's own layers show (6), and
the reason was not found; the whole run below is the check.


Results of f703ffd
------------------

The whole sign-off of f703ffd built the engine of a6 again (the same DEF)
and read setup +12.7 ps at SS, hold +10.2 ps at FF, IR drop 0.37% on both
rails, and DRC and LVS passing. It failed clocks on two misses that were not
listed before the run:

- port-register skew 37.4 ps at SS on 1 of 148 port registers
  (``u_propagate.g_bank[5].data_q[5]`` at 262.7 ps against a mean of 225.3
  ps), at most 37.0 ps;
- clock-pin slew 62.8 ps at TT on 1 of 14,599 pins
  (``u_splat.g_slot[0].age1_word[30]``), at most 60 ps.

Both came with the clock buffers moved onto the VDD straps. The slew pin at
162.0 ps stayed open.


Trials after f703ffd
--------------------

Each trial built the engine from a clean folder with four threads
(``make final-engine THREADS=4``) and was judged by ``signoff run
signoff/dpe_engine.toml --only slack,clocks,electrical,ir``. e7, e10 and e11
ran only the routed-engine stage and the finish on the routed database of e4.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - flow setup, hold
     - sign-off
   * - e1
     - final report with the timing settings; leaf clock buffers left where
       the tree put them
     - +7.1 ps, +8.5 ps
     - slack and IR pass; port-register skew 37.9 ps on
       ``u_propagate.g_bank[5].data_q[5]`` (at most 37.0 ps); 2 pins over
       160 ps (167.6 ps)
   * - e2
     - tree skew bound 25 ps, slew rounds toward 80 ps
     - global routing stopped on congestion (GRT-0232)
     -
   * - e3
     - tree skew bound 25 ps alone
     - global routing stopped on congestion (GRT-0232)
     -
   * - e4
     - skew bound 30 ps again; memory bar via pads 20 nm short of the bar
       ends
     - +25.5 ps, +4.3 ps
     - slack, clocks and slew pass; VDD drop 0.467% and VSS 0.426% at
       ``clkbuf_leaf_0_core_clk`` beside a luma memory
   * - e5
     - e4 with slew rounds toward 80 ps
     - -40.1 ps, +5.3 ps
     - not run
   * - e6
     - e4 with the channel leaf buffers moved while the tree was built
     - -6.3 ps, +5.3 ps
     - not run to the end
   * - e7
     - e4's route, channel leaf buffers moved on the routed engine
     - +24.6 ps, +1.9 ps
     - slack, clocks and slew pass; VDD drop 0.463% at
       ``sram_clock_buf18480``
   * - e10
     - e7 with the SRAM branch buffers moved again and hold mended to 10 ps
     - not kept: 2,060 hold buffers for 19 ends
     -
   * - e11
     - hold mended to 2 ps (commit e29c17c)
     - +24.7 ps, +10.1 ps
     - slack, clocks and slew pass; VDD drop 0.433% at
       ``clkbuf_leaf_0_core_clk``, which stands on its strap; VSS passes

The tree bound of 25 ps took more clock buffers than the macro channels hold.
The slew rounds toward 80 ps bought the channel nets' slew with 65 ps of
setup. The port-register skew of e1 and f703ffd came from one gated branch
(``u_propagate.g_bank[5]``, behind its clock gate) and was within the window
in e4 and every build after it, so it follows the placement rather than the
strap moves. The last slew pins went with e4's route.

The flow's deck on the metal layers of e4's GDS (``scripts/gds_layers.py``,
then ``asap7.lydrc``, 21 minutes) found no M4.S.2 and no M4.W.3 marker; it
listed M4.S.3 (108), M4.S.4 (48), M4.S.5 (5,164), M5.S.5 (1,762),
V4.M5.AUX.2 (232), V2.M3.AUX.2 (4) and V5.M6.AUX.2 (5). The first five
classes stood on every engine before; the two AUX classes with 4 and 5
markers were not on a6.

The drop stays over its limit at the leaf buffer beside the luma memory, on
a strap: the grid in the luma channels is the next cause to mend. The B0 ECO
on e4's A0 ran through its route check (149 cells added, 101 resized, largest
move 0.54 um) and B0's sign-off read setup +7.8 ps and hold +4.6 ps, with 6
pins over B0's 110 ps slew limit (worst 118.4 ps).

Row-start straps and routed slew repair
---------------------------------------

Cause. In the whole run of 1e99b3c the three worst VDD nodes were
``clkbuf_leaf_0_core_clk`` (229.878, 80.19), a row-end cell beside it and a
filler, all on the first sites of a row that starts at the luma memory's
east halo (229.338 um). The solver's current file shows the drop on the M1
and M2 rails between the first M5 VDD strap of the pattern east of the row
start (231.401 um) and the buffer: 2.1 mV of the 2.73 mV. The pattern's
straps west of the row start (228.161 um) stand over the halo, where there
are no rails to reach. The next worst nodes stood in the same way at the row
starts beside tile-store banks (``sram_clock_buf18480`` at 64.638 um,
2.34 mV) and at the sample memory (2.31 mV, its own bars).

Fix. ``flow/dpe_engine/pdn.tcl`` gives each row that starts east of a macro
an M5 VDD and VSS pair over its first sites, unless a pattern pair already
covers them, keeping at least 0.4 um from the pattern. The memories' pins
face west, so the pairs stay off their pin edges.

.. list-table:: Trials at 8 threads
   :header-rows: 1

   * - trial
     - change
     - sign-off
   * - e15
     - row-start pairs, full engine sign-off
     - VDD 0.37% (2.31 mV) and VSS 0.37% (2.32 mV), worst at the sample
       memory; DRC, LVS, clocks and slack pass (setup +9.7 ps, hold +10.3 ps);
       slew fails on 2 pins at SS, ``_103779_/A`` 182.8 ps and
       ``_096878_/E`` 169.2 ps against 160 ps; wire length 600,900 um
       against 582,320 um in 1e99b3c
   * - e15b
     - e15 with slew repaired on the extracted route in the supply stage
       (``SUPPLY_SLEW_MARGIN`` 10%)
     - slack, slew, clocks pass (setup +6.2 ps, hold +10.3 ps); VDD and VSS
       0.37%

The two slew pins of e15 sit on 60 um nets along the channel between two
tile-store banks, driven from the bottom row and read near the middle of the
engine; the repair after global routing had estimated them short. The supply
stage's repair found 6 such nets (7 buffers, 2 resized).

Cost. Any change to the grid moves the placement. The engine's setup margin
went from +24.7 ps (1e99b3c) to +9.7 ps (e15) and +6.2 ps (e15b) at
sign-off, and the engine view of e15b gives the top a minimum period of
740.06 ps against the 740.7 ps clock, 0.64 ps in hand, where the view of
1e99b3c had 23.1 ps. The B0 ECO on e15b left the ECO's own setup at -8.6 ps
after its threshold swap (from -61.5 ps after its round), and that B0
view's minimum period is 759.0 ps: see runs/eco-b0.rst. The drop is met and
the A0 engine signs off on slack; the B0 engine margin is the price, and is
listed under the B0 top's slack.
