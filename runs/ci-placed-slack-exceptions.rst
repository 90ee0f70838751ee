Placed top slack and the reset stages' exceptions in CI
=======================================================

CI failed on 679e01e in two steps of the top, and both were mended in the
top's layout inputs, so the top was laid out and signed off again.

Faults
------

``make ci`` (``.ci/run``, 8 threads) passed 24 steps and failed two:

- slack-top: the placed top read -49.4 ps of setup with ideal clocks, beyond
  the -37 ps that the plan allows before the clock tree. The worst path was
  the setup multiplier's final adder, ``u_setup.u_multiplier.lower_q[32]`` to
  ``product[41]``, through seven full adders of RVT. The repair after
  placement ended at -48.1 ps on that path, and its log gave the reason
  (quoted in the tool notes, section Repair after placement).

  The repair had stopped because each further step cost more area than its
  gain was worth at the tool's default price, while the rows held about twice
  the cells' area free (33% utilization).

- early-top: sign-off's exceptions check found no path for the two
  multicycle paths of the register reset stages, which named the launching
  clock (``-from [get_clocks core_clk]``) as well as the stages' bypass pins
  and the capturing clocks::

      FAIL  exceptions   2 of 3 items passed, 622 s
              fail paths: 2 of 13 exceptions match no path in any mode: set_multicycle_path at constraints/dpe_top.func.sdc:77, set_multicycle_path at constraints/dpe_top.func.sdc:78

  signoff/pending had listed this as a 'tool:' row, but an early run only
  counts rows of its own. The same early run with signoff 1.6d on a placed
  top of the register reset fix failed again in the same words.

Changes
-------

- The top's repair after placement (``flow/dpe_top/repair_timing.tcl``) reads
  the layout tool's repair options from tools/ (``PLACE_TOOL_OPTIONS``),
  which set a lower price of area against the period and have the repair
  close the other ends that it can reach. The options stay in the database,
  so the tree's repair also runs with them. The engine's flow does not read
  them.
- The two multicycle paths name the bypass pins and the capturing clocks
  alone (``constraints/dpe_top.func.sdc`` and ``dpe_top_b0.func.sdc``). Only
  the two stage registers, on ``core_clk``, drive those pins, so the path set
  is the same. ``make reset-unit`` still asserts the stage timing that the
  paths rest on.

Trials
------

Both were tried on the clean clone of 679e01e that had run ``make ci``:

- The repair after placement, run again from that clone's
  ``3_4_place_resized.odb`` with the new options at 8 threads, ended at
  +31.3 ps of setup and +3.6 ps of hold, for 0.1% more area. The same script
  without the options read -26.4 ps at 4 threads (the flow's own run at 8
  threads had read -48.1 ps).
- ``signoff run signoff/dpe_top.toml --early build/dpe_top/placed.def -j 4``
  with the exceptions rewritten passed every early check::

      PASS  exceptions   3 of 3 items passed, 569 s
              note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/dpe_top.func.sdc:77, constraints/dpe_top.func.sdc:78, constraints/dpe_top.func.sdc:90
      figures: timed_endpoints=1.4068e+05 exceptions=13 excepted_endpoints=2652 max_delays_ns=1.6498 multicycles=3
      SIGNOFF PARTIAL dpe_top (not signed off): 5 passed; ...

  The excepted endpoints rose from 76 to 2,652: the logic stage's reset
  reaches every register of the register file, and the check now counts
  them.

CI of 2dbe1e5
-------------

A clean clone of 2dbe1e5 ran the CI steps at 8 threads, with the engine's
synthesis and placement copied from the clone of 679e01e, whose inputs are
the same. The top's synthesis gave the same netlist as in the CI of
679e01e (the exceptions do not change it). The placed top read::

    setup_slack_ps -26.921630859375
    hold_slack_ps 4.82315731048584
    setup slack -26.921630859375 ps, allowed -37 ps before the clock tree

The worst path after the repair moved to the multiplier's pair stage
(``partial_q[1][17]`` to ``pair_q[0][40]``, -32.4 ps before the last
legalization). early-top passed (SIGNOFF PARTIAL, exceptions 3 of 3).

A0 top of 2dbe1e5
-----------------

The top was synthesized and laid out again at 8 threads on the routed
engine's views (``make final-top``); the engine is release 1.0's layout.
The placement inside the flow read +14.1 ps of setup after its repair. After
the tree the worst path was ``m_axis_tready`` to the collector's skid clock
gate enable at -82.9 ps, which the routed repair mends by a faster gate and a
delay in front of its clock pin. The routed repair took four rounds and one
of wide wires::

    Route repair before: setup -31.2 ps, hold 2.4 ps, TNS -31.8 ps
    Route repair before: 20 pins over 160 ps, 227 over 110 ps
    Route repair round 2: setup 5.5 ps, hold 12.0 ps, TNS 0.0 ps
    Route repair round 4: 2 pins over 160 ps, 103 over 110 ps
    Route repair: 2 nets over 160 ps routed again with the wide rule: {s_axis_tdata[100]} {s_axis_tdata[59]}
    Route repair wide wires: setup 8.8 ps, hold 12.0 ps, TNS 0.0 ps
    Route repair wide wires: 0 pins over 160 ps, 98 over 110 ps

The finished top (``final.def`` ef33cf78) reads setup +9.5 ps at SS and
hold +12.0 ps at FF in the flow's report with sign-off's extraction, with
no router violation.

The same clean clone then ran the rest of ``make ci`` at 8 threads: all 26
steps passed (``26 passed, 0 failed``). Its routed top is the same layout
as the one above (``final.def`` ef33cf78 in both builds), and its engine is
release 1.0's (3fff9a47).

Whole sign-off of the A0 top
----------------------------

``signoff run signoff/dpe_top.toml -j 7 --record`` on the layouts of
2dbe1e5, with signoff 1.6d, took 3 hours 4 minutes, most of it DRC, beside
the other runs of this record::

    PASS  exceptions   3 of 3 items passed, 4038 s
    PASS  electrical   13 of 13 items passed, 1252 s
    PASS  slack        36 of 36 items passed, 1273 s
    OPEN  ir           0 of 2 items passed, 3722 s
            fail drop/VDD: 4.5649 % (at most 1.6), 28.8 mV at u_engine5 (758.22, 277.743) [open: tool: ...]
            fail drop/VSS: 4.5135 % (at most 1.6), 28.4 mV at u_engine1 (453.368, 73.953) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 5815 s
    PASS  drc          3 of 3 items passed, 11022 s
    figures: ... cell_area_um2=17009 ... power_mw=1006.3 period_ns=0.7407 setup_slack_ns=0.008572 hold_slack_ns=0.012049 timed_endpoints=1.4068e+05 exceptions=13 excepted_endpoints=2652
    SIGNOFF OPEN dpe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The exceptions check also noted that nothing failed under the row
``dpe_top:exceptions`` any more, and the row was removed. The IR check gives
the figures of its 'tool:' row again. The mutants left 23, 92 and 104 alive
and caught 26 (runs/mutant-survivors.rst).

Own checks on the A0 layouts of 2dbe1e5
---------------------------------------

- ``make check-targets-top``: SLVT 17.29% of the top's cells (15,782 of
  91,258) and 12.68% of the block, against 32%; hold buffers 2.65% of the
  top's cell area; the NoC stages pass. The lower price of area let the
  repairs take more SLVT cells than in the layout of 3200fb2 (11.81%).
- ``make scan-proof-top``: 84 passed, 0 failed.
- ``make scan-sim-top THREADS=2``: 20 passed, 0 failed, on the routed
  netlist.
- ``make flat-timing THREADS=4``: setup +5.2 ps at SS (inside the engines,
  as before), hold +10.3 ps at FF, shift mode passes, the ``noc_clk``
  stages pass, and the ``core_clk`` balance misses at SS::

      core_clk_insertion_top            597.7  ok    reported, mean of 26038 registers
      core_clk_insertion_u_engine0      583.3  ok    reported, mean of 14599 registers
      core_clk_insertion_u_engine1      621.0  ok    reported, mean of 14599 registers
      core_clk_insertion_u_engine2      625.3  ok    reported, mean of 14599 registers
      core_clk_insertion_u_engine3      583.4  ok    reported, mean of 14599 registers
      core_clk_insertion_u_engine4      622.3  ok    reported, mean of 14599 registers
      core_clk_insertion_u_engine5      625.0  ok    reported, mean of 14599 registers
      core_clk_balance_ps                42.1  FAIL  at most 37.0, between group means

  At FF the balance is 10.0 ps. The tree step had put the six engine pins
  within 6.5 ps of each other at SS (324.0 to 330.5 ps). In the layout of
  3200fb2 the east pair was late; here the west pair is early. The spread
  comes from the routed trunk, which neither the tree's estimate nor the
  routed repair sees; a delay on the west engines' pin nets after routing
  would close it, and was not tried, since it changes the A0 layout that
  was being signed off.
- ``make flat-ir THREADS=2``, on the power report of the A0 top's whole
  sign-off below: PASS on both rails with release 1.0's figures, VDD 8.16 mV
  (1.295%) in all, engine share 2.46 mV (0.391%), top share 5.82 mV
  (0.924%); VSS 9.44 mV (1.499%), 2.43 mV (0.386%) and 7.86 mV (1.248%).

B0 of the new A0 top
--------------------

``make eco-top THREADS=8`` made B0 from the routed A0 top. The B0 engine's
ECO ran again first, because the ECO's inputs had changed since its last
build, and gave release 1.0's B0 engine again (``final.def`` d06d509e).

The first B0 top (``final.def`` edd27540, setup +6.4 ps, hold +5.7 ps in the
flow's report) failed the frozen check of a partial sign-off::

    FAIL  frozen       4 of 5 items passed, 416 s
            fail clock_tree: 2 changes: clkbuf_leaf_3_net858 (was BUFx6f_ASAP7_75t_SL on clkbuf_3_0__f_net858.Y at 558.684 194.94 R0, is BUFx6f_ASAP7_75t_SL on clkbuf_3_0__f_net858.Y at 558.738 194.94 R0), clkbuf_leaf_68_core_clk (was BUFx8_ASAP7_75t_SL on clkbuf_13_7__f_core_clk.Y at 548.586 195.75 MX, is BUFx8_ASAP7_75t_SL on clkbuf_13_7__f_core_clk.Y at 548.748 195.75 MX)

The ECO's own round locks every unchanged cell around its legalizer, but the
layout tool's routed repair legalizes its new repeaters among the cells
around them, and it moved the two leaf buffers. ``eco/eco.tcl`` now locks
the clock tree's cells (the drivers of the clock nets, 2,377 here) while the
routed repair runs, and fails the stage if any of them moved or changed.
The ECO of the top was run again with the B0 engine left as it was (``-o
build/dpe_engine_b0/final.def``). The B0 engine was then made again with the
changed script (``make eco-engine THREADS=8``): its ``final.def`` (d06d509e),
LEF and Liberty views are the same as before, and its GDS differs by
checksum, so ``make eco-top`` would make the B0 top again.

The second B0 top (``final.def`` 359efbc9) reads setup +6.4 ps at SS and
hold +5.8 ps at FF in the flow's report. Its partial sign-off, ``signoff run
signoff/dpe_top_b0.toml --only slack,electrical,frozen,exceptions -j 4``,
gave::

    PASS  frozen       5 of 5 items passed, 397 s
    OPEN  electrical   9 of 13 items passed, 1249 s
            fail slew/func/SS: 85 pins over; worst rebuffer48238/A 0.1465 ns (at most 0.11), rebuffer48233/A 0.1457 ns (at most 0.11) [open: ...]
            fail slew/func/TT: 6 pins over; worst rebuffer48238/A 0.121 ns (at most 0.11), rebuffer48233/A 0.1202 ns (at most 0.11) [open: ...]
    PASS  slack        36 of 36 items passed, 1254 s
    PASS  exceptions   3 of 3 items passed, 4949 s
    figures: period_ns=0.7407 setup_slack_ns=0.006861 hold_slack_ns=0.005518 exceptions=13 excepted_endpoints=2652 max_delays_ns=1.6498 multicycles=3

All 85 pins at SS lie on the nets of north ports (a query of the routed
database for the pins of the SS report), and the ``dpe_top_b0:exceptions``
row was removed. ``make eco-checks``: largest move
2.052 um at the top (0.432 um at the engine), added cells 0.46% (0.18%),
hold buffers 2.65% (1.39%), all within their limits. Flat timing of B0
(``make -k flat-timing-b0 THREADS=4``) meets setup (+16.8 ps at SS), hold
(+5.3 ps at FF) and shift mode, and misses the ``core_clk`` balance at SS
by the same tree as A0 (41.9 ps; 9.8 ps at FF).

A partial sign-off of the B0 engine, ``signoff run
signoff/dpe_engine_b0.toml --only electrical``, gave the two clock-tree pins
of its 'tool:' row again (125.7 and 125.0 ps against the 110 ps data-net
limit), with signoff 1.6d.

``make equiv-eco THREADS=4``: the equivalence check proves the B0 engine and the B0 top
equivalent to their A0 netlists (exit 0 for both).
