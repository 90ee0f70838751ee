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

The A0 engine did not change (``final.def`` 3fff9a47). Its whole sign-off
was not run again; the one whose reports the hand-off copies, in the same
build folder, says SIGNOFF PASS with signoff 1.6d.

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
