Muhabura-DPE integration notes
==============================

Muhabura-DPE is the head-motion depth propagator of the headset SoC, built in
ASAP7 for a 1.35 GHz core clock. You place one hard block, ``dpe_top``. It
holds six copies of the hardened engine ``dpe_engine`` in two rows of three,
and a spine between the rows with the registers, the setup unit, the stream
distributor and collector, and the three-stage NoC link that crosses the block
from west to east. The engine views are delivered too, but you need them only
to time or check the block flat.

Two revisions are delivered. A0 is the frozen design. B0 is A0 after a
hold-and-slew ECO on the routed databases of both levels, with the same
outline, pins and grid. What the ports do is specified in the interface
description (sections Top ports to Resets), and the behaviour behind them in
the specification.

The figures in these notes come from the builds of commit 0aedbd2: the
hand-off views that ``make views`` (scripts/handoff.mk) wrote from them, the
whole sign-off runs of every level of A0 and B0 on them. The run record of the top's clock balance under runs/ holds
them.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - size (um)
     - signal pins
     - layers the block uses
   * - ``dpe_top``
     - 906.714 x 352.08
     - 552 on the north edge (M7), 520 on the west edge and 520 on the east
       edge (M4 and M6 in turn)
     - M1 to M9
   * - ``dpe_engine``
     - 294.84 x 147.42
     - 154 on the north edge (M5, 0.48 um pitch)
     - M1 to M6

The top's abstract LEF blocks every layer from M1 to M9 over the whole die,
so you cannot route over the block. Connect its pins from outside the
outline on the pin's own layer.

The north pins stand above the middle engine, from x = 307.92 um to
598.22 um, in this order from the west:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x (um)
   * - input stream ``s_axis_*``
     - 270
     - 307.92 to 449.68
   * - AXI4-Lite ``s_axil_*``, ``irq`` and ``axil_clk_out``
     - 108
     - 450.19 to 506.58
   * - clocks and resets
     - 5
     - 507.09 to 509.20
   * - scan ports
     - 22
     - 509.71 to 520.78
   * - output stream ``m_axis_*``
     - 147
     - 521.30 to 598.22

The NoC input (``noc_in_*``) is on the west edge and the NoC output
(``noc_out_*``) on the east edge, both from y = 151.50 um to 200.46 um, which
is inside the spine. Place the ISP side of the link to the west of the block
and the compositor side to the east.

In the engine, the distributor link (``dist_*``) enters at x = 44.22 um to
75.90 um, the clock, reset and scan pins lie at 142.62 um to 151.74 um, and
the collector link (``coll_*``) leaves at 218.46 um to 250.14 um. The north
row of engines is mirrored (MX), so every engine's pins face the spine.

Power
-----

The block has one supply, VDD, and its ground VSS. The views are timed at
0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C). There is no power
switch and no second domain.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - straps
   * - ``dpe_top``
     - VDD and VSS on M9, vertical, across the die
     - 2.0 um wide, one of each rail every 7.5 um
   * - ``dpe_engine``
     - VDD and VSS on M6, horizontal, across the engine
     - 0.288 um wide, one of each rail every 4.32 um

M8 and M9 of the top carry power only. The top's M7 straps (0.544 um every
5.4 um) join the engines' M6 pins.

You feed the block at bumps on its M9 straps. The drop analysis assumes a
16 um square pad on each rail every 45 um in both directions, the VSS array
offset from the VDD array by half a pitch, and one more column a quarter
pitch in from an east or west edge where a rail's array ends more than half
a pitch from it, which gives 168 pads on each rail. Each pad covers two M9
straps of its net. The feed points stand on the straps under each pad, 2,688
on VDD and 2,562 on VSS, and are listed in signoff/dpe_top.bumps.toml, which
``make bumps`` writes from the routed top. If your bump plan differs, the
top's drop figure does not hold and must be measured again.

The static IR-drop limit of 2% per rail is shared between the levels,
because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share of the supply
     - at 0.63 V
     - measured (builds of 0aedbd2)
   * - ``dpe_engine``
     - 0.4%
     - 2.52 mV
     - 0.367% on VDD and 0.368% on VSS (2.32 mV at the sample memory),
       signed off in A0 and B0
   * - ``dpe_top``
     - 1.6%
     - 10.08 mV
     - sign-off's check 4.56% on VDD and 4.51% on VSS (a 'tool:' row); the
       flat analysis of the whole block reads the top's own grid at 0.92%
       and 1.25% at the engines' entries, and the engines at 0.391% and
       0.386% beyond their worst entry (1.30% and 1.50% in all)

Each engine's grid joins all its pins, so where the top feeds one engine
unevenly (0.0 to 7.9 mV across its entries on VSS) the engine's grid carries
current between its pins. Measured over the nearest entry instead of the
worst, the engines read 0.58% and 0.63%, which counts part of the top's
difference twice.

The top's figure is not a silicon estimate. The drop check injects each
engine's 262 mA on one line down the engine's centre, so the worst nodes lie
on those lines and follow their distance to the nearest bump column. The
section on what is not signed off gives the status.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - where it is defined
     - period in func
     - period in shift
   * - ``core_clk``
     - port ``core_clk``
     - 740.7 ps (1.35 GHz)
     - 5 ns
   * - ``axil_clk``
     - inside, ``core_clk`` divided by two at ``u_clk_rst.u_axil_buffer.u_cell/Y``
     - 1,481.5 ps
     - none, the divider is bypassed
   * - ``axil_clk_out``
     - port ``axil_clk_out``, ``axil_clk`` forwarded
     - 1,481.5 ps
     - ``core_clk`` forwarded
   * - ``noc_clk``
     - port ``noc_clk``
     - 909.1 ps (1.1 GHz)
     - 5 ns

``axil_clk`` is derived from ``core_clk``, so the transfers between the
registers and the core are timed paths and need no synchronizer. The block
forwards ``axil_clk`` on ``axil_clk_out``, and your AXI4-Lite master must run
on that port's clock. The AXI4-Lite budgets count from the edge at that port.

``noc_clk`` is asynchronous to ``core_clk`` and shares no logic with it or
with ``axil_clk``. The constraints declare no clock group between them,
because none is needed and any path that appeared would then be timed. Treat
``noc_clk`` as asynchronous at your level as well.

In shift, the tester drives ``core_clk`` and ``noc_clk`` at 200 MHz each.

The timing views carry the block's clock insertion delay in their arcs. Their
minimum periods are:

.. list-table::
   :header-rows: 1

   * - view
     - ``core_clk``
     - ``noc_clk``
   * - ``dpe_top_slow.lib``
     - 725.5 ps
     - 842.0 ps
   * - ``dpe_top_typical.lib``
     - 538.8 ps
     - 592.8 ps
   * - ``dpe_top_fast.lib``
     - 442.2 ps
     - 483.3 ps
   * - ``dpe_engine_slow.lib``
     - 735.5 ps
     -

These are the A0 views. The B0 views read 733.9 and 883.9 ps (slow),
541.8 and 621.5 ps (typical) and 441.3 and 506.6 ps (fast), and the B0
engine's slow view 720.9 ps. The top's view does not carry the engines' own
minimum period, so the A0 top's reads 725.5 ps, but the block needs
735.5 ps at SS.

Resets
------

Each clock domain has its own active-low reset input. No port accepts a
transfer while the logic behind it is in reset. Each input is asynchronous
and is released through a two-stage synchronizer, ``core_rst_n`` and
``axil_rst_n`` on ``core_clk`` and ``noc_rst_n`` on ``noc_clk``. The interface
description (section Resets) gives how long a reset must last, which clocks
must run during it, and the edges at which each output falls and rises.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - The engines drop every tile in flight and clear their bank sets, the
       distributor and collector empty their buffers, and a tile partly sent
       on ``m_axis`` ends without its last beat. The registers and the active
       pose keep their values.
   * - ``axil_rst_n``
     - The registers, the pending copy and the pending flag return to their
       defaults. The active pose stays, so the frame in flight finishes with
       it.
   * - ``noc_rst_n``
     - The three NoC stages empty and ``noc_in_ready`` falls. Nothing else
       is touched.

The divider that makes ``axil_clk`` is reset only while ``core_rst_n`` and
``axil_rst_n`` are both low, so the registers stay reachable through a core
reset. The active pose has no reset, and software must write and commit a
pose before the first frame after power-up.

Port budgets
------------

The budgets are given as input and output delays outside the block, counted
from the mean clock arrival at the block's registers (``core_clk`` and
``noc_clk``) or from the edge at ``axil_clk_out``.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay, max
     - outside delay, min
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 300 ps
     - 0 ps
   * - ``s_axil_*``, ``irq``
     - ``axil_clk_out``
     - 740 ps
     - 0 ps
   * - ``noc_in_*``, ``noc_out_*``
     - ``noc_clk``
     - 410 ps
     - 0 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in func
     - ``core_clk``
     - 300 ps
     - 0 ps
   * - ``scan_in[9:8]``, ``scan_out[9:8]`` in func
     - ``noc_clk``
     - 410 ps
     - 0 ps
   * - every port in shift
     - ``core_clk`` or ``noc_clk``
     - 2.5 ns
     - 0 ps

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every
output with a 4 fF load. Transitions on data nets are held to 160 ps in A0
and 110 ps in B0. ``core_rst_n`` and ``axil_rst_n`` are bounded to 740.7 ps
and ``noc_rst_n`` to 909.1 ps into the first synchronizer stage, and the
reset inputs have no hold check.

The mean clock arrivals over the top's registers of the A0 layout are
557.1 ps at SS and 359.0 ps at FF for ``core_clk`` and 554.4 ps and
349.7 ps for ``noc_clk``; B0's lie within 1.1 ps of them. The SDCs name the
register nearest the mean as ``-reference_pin``, and a timer then reads
that register's early or late arrival rather than the mean: OpenSTA, which
sign-off runs, counts an output's setup from the late arrival, and the
layout tool from the early one. The flat timing check (``make
flat-timing``) sets every port delay against the mean itself; its worst
setup path at SS, which lies inside an engine, has +5.2 ps in A0 and
+6.8 ps in B0, so every port path has at least that much counted from the
mean. The top's own sign-off reads +0.6 ps in A0 on the input
``m_axis_tready``.

The port budgets assume that the registers on the port paths are clocked
within 37.0 ps of their mean (5% of the core period). In the A0 top's whole
sign-off they lie within 26.3 ps at SS (``core_clk``, 433 registers),
8.3 ps (``axil_clk``) and 12.9 ps (``noc_clk``) of their means, and within
28.8 ps at the engine.

Scan and test controls
----------------------

``scan_mode`` and ``scan_en`` must be tied to 0 in functional use. In shift
you drive ``scan_mode`` and ``scan_en`` to 1 and hold the three resets high.
``scan_mode`` then bypasses the clock divider, so ``axil_clk`` is
``core_clk``, opens every clock gate and bypasses the reset synchronizers.
Every flip-flop but the synchronizers' first stages is on a chain, and no
chain mixes ``core_clk`` and ``noc_clk``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - order from ``scan_in`` to ``scan_out``
     - length
   * - 0 to 7
     - ``core_clk``
     - chain k of engines 0 to 5 in turn, then the top's own flip-flops
     - 14,198 (chain 0) and 14,205 flip-flops
   * - 8 and 9
     - ``noc_clk``
     - the NoC link's flip-flops
     - 784 flip-flops each

Each engine has eight chains of 1,824 (chain 0) and 1,825 flip-flops. The
lengths are those of the chain file that the routed top of 3bb564b wrote
(``scan_chains.tsv``). In functional use the scan paths are false paths, and
a structural proof on the routed netlists shows that every scan input reaches
only scan inputs of flip-flops whose enable follows ``scan_en`` (``make
scan-proof``, 17 checks at the engine on the build of 9257597 and 84 at
the top on the build of 0aedbd2).

Revisions A0 and B0
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0, within the limits of the ECO
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - setup uncertainty
     - 22 ps
     - 22 ps
   * - max transition on data nets
     - 160 ps
     - 110 ps
   * - max transition on clock nets
     - 160 ps
     - 160 ps, the tree being A0's; sign-off's timer holds the clock trees'
       pins to the 110 ps data-net limit too, which two pins of the
       engine's tree (125.7 ps at SS) miss
   * - outline, pins, grid, macros, flip-flops and clock tree
     - as built
     - unchanged
   * - standard cells
     - as built
     - resized and buffers added, under 4% more instances per level, and
       existing cells moved by at most 3 um
   * - logic
     - frozen RTL
     - proved equivalent to the A0 netlist

Nothing that you connect to moves between the revisions, so a floorplan made
for A0 takes B0 without change. Replace every view of a level together,
because the B0 netlist, SPEF and timing views hold the ECO's new cells.

B0 is built from the routed A0 of each level by ``make signoff-b0``. Its ECO ends with the
layout tool's repair on the routed wires, so that no data net of the engine
is over 110 ps. Its figures are in the whole-run record under runs/.

Views and make targets
----------------------

``make views-a0`` and ``make views-b0`` write every view of one revision
into ``build/handoff/REV/LEVEL/``, and ``make views`` writes both. Each
target ends by listing what it wrote with the sizes in bytes
(``contents.txt``). Nothing is rebuilt by these targets. A view that the
build wrote is copied, and the others are written from the routed database
in sessions of the layout tool. A missing input fails the target and names
the file.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/REV/LEVEL/``
     - engine
     - top
   * - GDS
     - ``LEVEL.gds``
     - copied from ``make final-engine``
     - copied from ``make final-top``
   * - abstract
     - ``LEVEL.lef``
     - copied from ``make final-engine``
     - written
   * - timing views, SS, FF and TT
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - copied from ``make final-engine``
     - written, one corner a session
   * - netlist
     - ``LEVEL.v``
     - copied
     - copied
   * - parasitics
     - ``LEVEL.nominal.spef``
     - written
     - written
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - written
     - written
   * - routed layout
     - ``LEVEL.odb`` and ``LEVEL.def``
     - copied
     - copied
   * - timing and IR reports
     - ``signoff/report.json``, ``signoff/timing/MODE/CORNER/``,
       ``signoff/ir/``
     - copied from the whole sign-off run
     - copied from the whole sign-off run

The written views follow these rules:

- The platform has one extraction model, which sign-off also reads at every
  corner, so there is one SPEF for each level, named after the extraction
  corner ``nominal``. It is written by the layout tool's extractor, which
  gives 2 to 10% more net capacitance than sign-off's. The build's own
  ``6_final.spef`` in the level's flow results is sign-off's extraction of
  the same layout, with the kit's cut resistance, and you should time the
  block with that file. The constraints and timing views below are timed on
  it: on the A0 top, the hand-off SPEF would give the slow view a
  ``core_clk`` minimum period of 754.2 ps, against 725.5 ps.
- Each SDC is the project's constraint file for that mode, read on the routed
  database with its extracted wires and written back. The port delays then
  name the register whose clock arrival lies nearest the mean at SS and FF
  together. Sign-off finds that register again at each corner.
- The timing views describe the func mode only.
- The top's timing views are written from the func SDC without its
  ``set_driving_cell`` lines, which would count the port driver into every
  arc. The writer leaves out exceptions with ``-through`` or ``-to``, so the
  scan ports' false paths are timed in the views, which makes them pessimistic
  there.
- The timing and IR reports are copied only from a whole run (verdict PASS,
  OPEN or FAIL) that read the same ``final.def`` and GDS as the ones handed
  off, checked by SHA-256, with setup and hold reports for func and shift at
  SS, FF and TT and the drop of both rails.

For B0, the inputs default to ``build/dpe_engine_b0/``,
``build/dpe_top_b0/``, ``constraints/LEVEL_b0.MODE.sdc`` and
``build/signoff/LEVEL_b0/``. The routed database is the flow's
``6_final.odb`` under the level's folder. You can name another one, for
example ``make views-b0 VIEWS_DATABASE_b0_dpe_top=build/dpe_top_b0/final.def``,
and the other inputs have variables of the same form in scripts/handoff.mk.

On the builds of 0aedbd2, ``make views-a0`` and ``make views-b0`` wrote
every view of both levels of each revision and copied the reports of their
whole sign-off runs; the top's folder holds ``dpe_top.def``, ``.gds``,
``.lef``, ``.odb``, ``.v``, the nominal SPEF, the func and shift SDCs, the
slow, fast and typical Liberty views and ``signoff/`` with
``report.json``, ``timing/`` and ``ir/`` (``contents.txt`` lists the
sizes).

``make views-a0`` on the build of 3bb564b wrote every layout view of both
levels in about a minute on two threads, and then failed as it must, because
that build has no whole sign-off run::

    reports: build/signoff/dpe_engine/report.json is missing; run the whole sign-off of this level first
    reports: build/signoff/dpe_top/report.json is missing; run the whole sign-off of this level first

Given the reports of the whole run of 9257597, it refused them on the top's
GDS, which differs from this build's in its date stamps::

    reports: the run read another build/dpe_top/dpe_top.gds than the one handed off

What is not signed off
----------------------

The block is not signed off as a whole. On the builds of 0aedbd2 the A0
engine says SIGNOFF PASS; the A0
top is open only on its IR check, a 'tool:' row; the B0 engine is open only
on its slew check, a 'tool:' row; the B0 top is open as below. The open
items are the rows of signoff/pending.

.. list-table::
   :header-rows: 1

   * - level and check
     - figure
     - reason
   * - top (A0 and B0), IR drop
     - 4.56% VDD and 4.51% VSS against 1.6% ('tool:' row); the flat
       stand-in passes: 1.30% and 1.50% in all, 0.92% and 1.25% at the
       engines' entries, 0.391% and 0.386% in the engines beyond their
       worst entry
     - the check's model of the engines draws each engine's current at the
       middles of its M6 pins
   * - B0 engine, slew
     - two clock-tree pins at 125.7 ps and 125.0 ps at SS against 110 ps
       ('tool:' row); no data pin over 110 ps at any corner
     - sign-off's timer holds the pins of propagated clock trees to the
       data-net limit; B0 keeps A0's tree
   * - B0 top, slew
     - 89 pins over 110 ps at SS and 2 at TT, worst 142.4 ps at
       ``load_slew26636/A``, each the first buffer of a north input port
     - the north input ports drive their first buffers over the middle
       engine, where no repeater can stand, and B0 keeps the pins; only
       pins over the channels, a new A0 floorplan, would mend them
   * - B0 top, levels
     - open
     - the B0 engine's own sign-off says OPEN

The A0 top's setup slack at SS is +0.6 ps in its sign-off, on the input
``m_axis_tready``, so keep that input's budget as the port table gives it.

The mutants that survive the benches are listed in the record of mutant
survivors under runs/. They are within the sign-off bars, and top survivor
92 cannot be seen at the ports in zero-delay simulation.
