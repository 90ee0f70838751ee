Core clock balance of the routed top
====================================

Flat timing of the A0 top of 2dbe1e5 (``final.def`` ef33cf78) missed the
``core_clk`` balance at SS: 42.1 ps between group means, against 37.0 ps
(5% of the period). The registers of ``u_engine0`` and ``u_engine3`` came
at 583.3 ps, those of the other four engines at 621.0 to 625.3 ps, and the
top's own at 597.7 ps. Release 1.0's top had met it at 28.4 ps.

Cause
-----

The record of that build put the spread on the routed trunk. Tracing the
tree from each engine's clock pin back to the ``core_clk`` port on that
layout, with its extracted wires at SS, showed another cause. The six pins
hang on three leaf nets, one per column (``u_engine0`` with ``u_engine3``,
and so on), and the trunk reached the three leaf buffers within 16 ps. But
four pins had one ``BUFx2_ASAP7_75t_R`` in front of them
(``engine_clock_delay*``) and the west pair had none::

    u_engine0/core_clk   348.7 ps   leaf buffer input 318.0 ps   no delay buffer
    u_engine1/core_clk   383.2 ps   leaf buffer input 302.5 ps   BUFx2_ASAP7_75t_R from 323.1 ps
    u_engine2/core_clk   387.6 ps   leaf buffer input 309.8 ps   BUFx2_ASAP7_75t_R from 328.3 ps

Those buffers come from the top's repair after routing
(``flow/dpe_top/route_repair.tcl``), which gives each engine pin delay
buffers for its gap to the top registers' mean less the engine's clock-tree
path. It took the delay of one buffer as 28 ps and added one while the gap
was over half of that. On these pins the buffer added 52.3 to 57.0 ps as the
repair read it. Its log::

    Route repair: u_engine0/core_clk at 355.2 ps, 13.1 ps early after 0 delay buffers
    Route repair: u_engine1/core_clk at 339.8 ps, 28.5 ps early after 0 delay buffers
    Route repair: u_engine1/core_clk at 396.8 ps, -28.4 ps early after 1 delay buffers

So four engines came out 22 to 33 ps late and the west pair 13 ps early,
which flat timing read as 42.1 ps between group means. The earlier layout
of 3200fb2, with the east pair late, had the same cause.

Change
------

The repair now gives an engine pin that is more than 5 ps early one delay
buffer and tries each cell of a list (``ROUTE_REPAIR_ENGINE_DELAY_CELLS``:
BUFx2 to BUFx12f in RVT, LVT and SLVT) on it, keeping the one that leaves
the smallest gap at SS. A buffer that leaves a larger gap than none is
taken out. A second pass sizes each buffer again, because the two engines of
a column share a leaf net and each buffer changes its neighbour's load.

On an engine pin of the route of 2dbe1e5 the cells added 15.6 ps
(BUFx12f, SLVT) to 55.2 ps (BUFx2, RVT) at SS, measured by inserting one
buffer on ``u_engine0/core_clk`` of that layout and swapping its cell.

Results
-------

``make final-top THREADS=8`` on 0aedbd2 laid the top out again from its
netlist (the engine is release 1.0's, ``final.def`` 3fff9a47). The route
before the repair is the same as that of 2dbe1e5, and the repair's log
reads::

    Route repair: core_clk top registers at 597.7 ps at SS over 26038 pins, engine clock-tree path 229.4 ps
    Route repair: pass 1, u_engine0/core_clk 13.1 ps early, BUFx12f_ASAP7_75t_SL gives -2.9 ps early
    Route repair: pass 1, u_engine1/core_clk 28.5 ps early, BUFx4f_ASAP7_75t_L gives 0.1 ps early
    Route repair: pass 1, u_engine2/core_clk 23.2 ps early, BUFx6f_ASAP7_75t_L gives 0.0 ps early
    Route repair: pass 1, u_engine3/core_clk 15.9 ps early, BUFx6f_ASAP7_75t_SL gives -1.1 ps early
    Route repair: pass 1, u_engine4/core_clk 31.9 ps early, BUFx2_ASAP7_75t_SL gives -0.6 ps early
    Route repair: pass 1, u_engine5/core_clk 26.8 ps early, BUFx4f_ASAP7_75t_L gives 0.7 ps early
    Route repair: pass 2, u_engine0/core_clk 1.6 ps early, BUFx6f_ASAP7_75t_SL gives -0.7 ps early
    Route repair: pass 2, u_engine1/core_clk 5.9 ps early, BUFx2_ASAP7_75t_SL gives -0.2 ps early
    Route repair: pass 2, u_engine2/core_clk 5.5 ps early, BUFx4f_ASAP7_75t_L gives 0.7 ps early
    Route repair: pass 2, u_engine3/core_clk -0.4 ps early, BUFx6f_ASAP7_75t_SL gives -0.4 ps early
    Route repair: pass 2, u_engine4/core_clk -0.3 ps early, BUFx2_ASAP7_75t_SL gives -0.3 ps early
    Route repair: pass 2, u_engine5/core_clk 0.8 ps early, BUFx4f_ASAP7_75t_L gives 0.8 ps early

The A0 top's ``final.def`` is 4fa53e72. The flow's final report gives setup
+1.7 ps at SS (against +9.5 ps on 2dbe1e5) and hold +12.0 ps, with no
router violation. The worst setup path runs from the input
``m_axis_tready`` to ``u_collector.m_axis_tlast``, whose register the tree
clocks 75 ps before the top registers' mean, from which the port's budget
counts; the repair's setup rounds stopped at +1.8 ps on it, under their
10 ps floor.

``make flat-timing THREADS=2`` (two runs at a time) on that layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 2dbe1e5, SS
     - 0aedbd2, SS
     - 0aedbd2, FF
   * - ``core_clk_insertion_top``
     - 597.7
     - 600.4
     - 384.7
   * - ``core_clk_insertion_u_engine0`` / ``3``
     - 583.3 / 583.4
     - 597.6 / 597.5
     - 390.2 / 390.1
   * - ``core_clk_insertion_u_engine1`` / ``4``
     - 621.0 / 622.3
     - 601.3 / 602.3
     - 386.4 / 387.0
   * - ``core_clk_insertion_u_engine2`` / ``5``
     - 625.3 / 625.0
     - 598.3 / 598.1
     - 383.9 / 383.6
   * - ``core_clk_balance_ps`` (at most 37.0)
     - 42.1 FAIL
     - 4.8
     - 6.6
   * - setup slack
     - +5.2
     - +5.2
     - +166.9
   * - hold slack
     - +22.2 (reported)
     - +22.2 (reported)
     - +10.3

All four runs (func and shift at SS and FF) pass. The ``noc_clk`` balance
reads 10.4 ps at SS and 26.3 ps at FF (at most 45.5), and the
``axil_clk_out`` offset 51.7 and 49.7 ps (within 74.1).

A0 sign-off and own checks
--------------------------

``signoff run signoff/dpe_top.toml -j 11 --record`` on the A0 top of
0aedbd2 (1 h 57 min, beside other runs)::

    PASS  slack        36 of 36 items passed, 705 s
    OPEN  ir           0 of 2 items passed, 2823 s
            fail drop/VDD: 4.5649 % (at most 1.6), 28.8 mV at u_engine5 (758.22, 277.743) [open: tool: ...]
            fail drop/VSS: 4.5135 % (at most 1.6), 28.4 mV at u_engine1 (453.368, 73.953) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 7025 s
    SIGNOFF OPEN dpe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +0.6 ps at SS (``setup_slack_ns`` 0.000557, on the
``m_axis_tready`` path above) and hold +12.0 ps. The mutants left 23, 92
and 104 alive, as on 2dbe1e5. The IR row is the 'tool:' row of earlier
runs, with the same figures.

The project's own scripts on the same build:

- ``make equiv-top``: the routed netlist is equivalent to the RTL.
- ``make check-targets-top``: SLVT 16.81% of the top's cells (15,242 of
  90,685) and 12.60% of the block, against 32%; hold buffers 2.67% of the
  top's cell area.
- ``make scan-proof-top``: 84 passed. ``make scan-sim-top THREADS=2``: 20
  passed.
- ``make flat-ir THREADS=2``, on this run's power report: PASS, VDD 8.16 mV
  (1.295%) in all, engine share 2.46 mV (0.391%), top share 5.82 mV
  (0.924%); VSS 9.44 mV (1.499%), 2.43 mV (0.386%) and 7.86 mV (1.248%),
  the figures of release 1.0.

The A0 engine did not change (``final.def`` 3fff9a47). ``signoff run
signoff/dpe_engine.toml -j 13 --record`` on it, after the B0 top's run
(20 min)::

    SIGNOFF PASS dpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +6.2 ps, hold +10.3 ps, IR 0.367% and 0.368%, survivors 21, 31, 92
and 100: the figures of the release run, and runs/signoff.csv did not
change.

Hand-off views
--------------

``make views-a0`` first wrote the top's timing views on the SPEF that the
layout tool's extractor writes for the hand-off. The slow view then gave
``core_clk`` a minimum period of 754.2 ps, over the 740.7 ps period, and
its session read -13.6 ps of setup, where sign-off reads +0.6 ps. Written
on the build's own extraction (``6_final.spef``, the one that sign-off also
makes), the same view gives 725.5 ps and its session +12.1 ps. The view
writer now times the constraints and timing views on that extraction, and
the hand-off SPEF is still the layout tool's. The minimum periods of the A0
views of 0aedbd2:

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

The B0 views of the same commit read 733.9 and 883.9 ps (slow), 541.8 and
621.5 ps (typical) and 441.3 and 506.6 ps (fast), and the B0 engine's slow
view 720.9 ps.

B0 of 0aedbd2
-------------

``make eco-top THREADS=4`` made B0 from the routed A0 top; the B0 engine's
inputs had not changed, so its ECO did not run again and it is release
1.0's B0 engine (``final.def`` d06d509e). The ECO locked the 2,379 cells of
A0's tree during its routed repair, added 197 cells, resized 166 and moved
22 by at most 1.620 um; the tree's cells stand as in A0. The B0 top's
``final.def`` is ac2c453f, and the flow reports setup +3.7 ps and hold
+7.0 ps.

- ``make eco-checks``: largest move 0.432 um at the engine and 1.620 um at
  the top, added cells 0.18% and 0.22%, hold buffers 1.39% and 2.67% of
  cell area; all pass.
- ``make equiv-eco THREADS=2``: both B0 netlists are equivalent to A0's.
- ``make data-slew THREADS=2``, on the parasitics of the B0 engine's whole
  sign-off below: no data pin over its limit in either mode at SS, TT and
  FF; the two clock-network pins of the 'tool:' row at SS.
- ``make flat-timing-b0 THREADS=2`` (two runs at a time): setup +6.8 ps at
  SS, hold +5.3 ps at FF, shift mode passes, ``core_clk`` balance 4.8 ps at
  SS and 6.7 ps at FF, ``noc_clk`` balance 11.9 and 26.4 ps.
- ``make flat-ir-b0 THREADS=2``, on the power report of the B0 top's whole
  sign-off: PASS with A0's figures to 0.01 mV (VDD 1.295% in all, engine
  share 0.391%; VSS 1.499% and 0.386%).

``signoff run signoff/dpe_engine_b0.toml -j 7 --record`` (40 min)::

    OPEN  electrical   11 of 13 items passed, 517 s
            fail slew/func/SS: 2 pins over; worst clkbuf_leaf_6__016107_/A 0.1257 ns (at most 0.11), clkbuf_leaf_5__016107_/A 0.125 ns (at most 0.11) [open: tool: ...]
            fail slew/shift/SS: 2 pins over; worst clkbuf_leaf_6__016107_/A 0.1257 ns (at most 0.11), clkbuf_leaf_5__016107_/A 0.125 ns (at most 0.11) [open: tool: ...]
    SIGNOFF OPEN dpe_engine_b0 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup +20.0 ps, hold +5.3 ps, IR 0.4% limit met, frozen, DRC and LVS pass;
the mutants leave engine survivors 21, 31, 92 and 100. The figures written
to runs/signoff.csv are those of release 1.0's B0 engine.

``signoff run signoff/dpe_top_b0.toml -j 12 --record`` (1 h 57 min)::

    OPEN  electrical   9 of 13 items passed, 757 s
            fail slew/func/SS: 89 pins over; worst load_slew26636/A 0.1424 ns (at most 0.11), load_slew26991/A 0.1407 ns (at most 0.11) [open: ...]
            fail slew/func/TT: 2 pins over; worst load_slew26636/A 0.1151 ns (at most 0.11), load_slew26991/A 0.1137 ns (at most 0.11) [open: ...]
            fail slew/shift/SS: 93 pins over; ...
            fail slew/shift/TT: 2 pins over; ...
    PASS  slack        36 of 36 items passed, 788 s
    PASS  frozen       5 of 5 items passed, 796 s
    OPEN  ir           0 of 2 items passed, 3532 s
            fail drop/VDD: 4.5659 % (at most 1.6), 28.8 mV at u_engine5 (758.22, 277.743) [open: tool: ...]
            fail drop/VSS: 4.5144 % (at most 1.6), 28.4 mV at u_engine1 (453.368, 73.953) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 7259 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail dpe_engine: build/signoff/dpe_engine_b0/report.json says OPEN [open: ...]
    SIGNOFF OPEN dpe_top_b0 (not signed off): 27 passed; open: ir, electrical, levels; not applicable: antenna, rebuilt, faults, record

Setup +3.7 ps at SS (on the ``m_axis_tready`` path, as in A0) and hold
+7.0 ps at FF with B0's 10 ps hold uncertainty. The mutants leave 23, 92
and 104, as in A0.

The slew misses are more than release 1.0's 64. The 88 distinct pins of the
func SS report were looked up in the B0 ``final.def``: each is the input of
a ``load_slew`` buffer on the net of a north input port, the wire that
crosses the middle engine on M7: 72 bits of ``s_axis_tdata``, 6 of
``s_axil_wdata``, 5 of ``s_axil_awaddr``, and one each of ``s_axil_araddr``,
``s_axil_awvalid``, ``s_axil_wstrb``, ``s_axil_wvalid`` and
``s_axis_tdest``. The counts so far: 63 on the B0 top of 679e01e, 64
in the release run, 85 on 2dbe1e5 (partial run) and 89 here; the worst pin
is 142.4 ps, against 151.3 ps in the release run. B0 keeps A0's pins and
moves cells by 3 um at most, so it cannot put a repeater on those wires.
