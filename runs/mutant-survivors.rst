Mutant survivors
================

The mutants check of the engine and the top passed its bars with seven
survivors between them. This record gives, for each survivor, what the
specification says it changes at the ports. No test was changed in this
round, so the survivor lists before and after are the same. No RTL, case seed
or mutant seed was changed.

Engine
------

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - finding
   * - 20
     - ``u_tile_store.g_set[1].g_bank[2].u_bank.ce`` stuck at 1
     - Not visible at the ports. Every owner of the set (splat, propagation,
       clear) raises ``we`` only together with ``ce``, so the mutant adds only
       reads in idle cycles. The splat and propagation take read data only in
       the cycle after a read they issued (``bank_read_done``,
       ``bank_read_q``).
   * - 30
     - ``u_ingress.drain_count_q[4]`` stuck at 1
     - Not seen by the bench. The ingress leaves the drain state after one
       cycle, so the next header overwrites ``ttx``, ``tty`` and ``ttz`` about
       nine cycles after the last depth beat. The lanes read the translation
       only in stage 3, and even under the splat's worst back-pressure (the
       transposed window, one bank for a whole row) the last group passes
       stage 3 before the new translation arrives. The 16-cycle drain is a
       margin that the current pipeline does not need. See the trial below.
   * - 92
     - ``window_word_q == 5'd0`` inverted for ``edge_left_q``
     - Not visible at the ports. Only pixel x = 0 of the pass 1 result is
       wrong. Pass 2 computes and writes x = 2 and beyond, which need x = 1
       to 3, and pass 3 keeps x = 3 to 60. The border clear writes word 0 of
       every row before the set is filled again.
   * - 100
     - ``hold_valid_q`` stuck at 0 in ``finish``
     - Not visible at the ports. ``hold_valid_q`` is raised only for word 31
       of pass 1, and ``finish`` needs ``clear_finished_q``, which is set
       after pass 3 and the clear, so the term is always 1 when it counts.

Top
---

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - finding
   * - 24
     - ``u_engine3.u_propagate.g_luma[0].u_luma.ce`` stuck at 1
     - Not visible at the ports. ``we`` is ``filling && luma_write_enable``,
       a subset of ``ce``, so only idle reads are added, and the window
       registers take luma data only on ``luma_capture_q``.
   * - 92
     - ``epoch_q`` set to 1 instead of toggled on a commit
     - Not visible at the ports in simulation. The epoch matters only for a
       commit written between the core's load and the register clock edge
       that sees it, and simulation leaves no register edge there. See the
       epoch section at the end.
   * - 104
     - ``own_fill & fill_ce[bank]`` stuck at 1 for ``u_engine1...g_bank[5]``
     - Not visible at the ports, for the reason given for engine survivor 20.

Trial for engine survivor 30
----------------------------

The second tile of the transpose case was given a moved head, and then a
translation of (-20000, -20000, -70000), so that any of the first tile's splats
computed with the next header's translation would move or vanish. The case was
regenerated with ``model/make_cases.py`` and run on the mutant bench of the
engine's mutants check::

    build/so_eng_mut_before/mutants/bench0/test=odd_shift.sh +verilator+seed+1 \
        +verilator+rand+reset+1 +test=transpose +period_ns=0.7407 +signoff_mutant=30

Both versions passed on the mutant (BENCH PASS, tiles checked at cycles 23646
and 35420), so the change was withdrawn and the case is as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/dpe_engine.toml --only lock,design,bench,mutants -j 2 --out build/so_eng_mut_before``
     - PASS, mutants 787 s, survivors 20, 30, 92 and 100
   * - ``signoff run signoff/dpe_top.toml --only lock,design,bench,mutants -j 1 --out build/so_top_mut``
     - PASS, bench 598 s and mutants 3457 s at one thread, survivors 24, 92
       and 104

Trial for top survivor 92
-------------------------

The commit run was given two more tries after the bisection, each with the
header moved by one core cycle and the commit at the last offset with the flag
clear and at the first with it set, so that the commit would also land on the
other phase of the register clock. The case was regenerated with
``model/make_cases.py`` (eight tries in place of six), and the bench was built
from the sign-off's mutated RTL of commit 5637978 with the changed testbench
and run with ``+test=commit +period_ns=0.7407``, with and without
``+signoff_mutant=92``. Both runs printed the same tries and ended in
BENCH PASS::

    try 4: commit taken 4 core cycles after the header, frame 7 expects pose Y, flag 0
    try 5: commit taken 4 core cycles after the header, frame 8 expects pose Y, flag 0
    try 6: commit taken 5 core cycles after the header, frame 9 expects pose Y, flag 0
    try 7: commit taken 6 core cycles after the header, frame 10 expects pose X, flag 1

Commits landing 5 and 6 core cycles after the header, on both phases, gave
the same flag with and without the mutant, so neither landed between the
core's load and the clear. The bench's count of the landing is taken at the
write handshake and not at the register update, so the window cannot be aimed
from these figures. The change was withdrawn and the survivor stays open. A
test that aims at the window needs the cycle of the core's load from the
design (``u_setup.load``) or a bench hook on ``pose_taken``.

Whole runs of 5751c86 and 9257597
---------------------------------

Both whole sign-off runs passed the mutants check at both levels with the
same survivors. The engine's mutants are numbered one higher from 21 on, so
engine survivors 20 and 30 above are now 21 and 31, and a new survivor 20
stands first::

    survivor 20 (all): u_propagate.g_filter[0].u_filter.g_pair[4].first_product[1] stuck at 0
      in 'memwr_v2', in the logic of u_propagate.g_filter[0].u_filter.pair_sum_q
    survivor 21 (all): rtl/eng_tile_store.v:42: u_tile_store.g_set[1].g_bank[2].u_bank.ce stuck at 1
    survivor 31 (all): rtl/eng_ingress.v:161: u_ingress.drain_count_q[4] stuck at 1
    survivor 92 (control): rtl/eng_propagate.v:539: 'window_word_q == 5'd0' inverted
    survivor 100 (control): rtl/eng_propagate.v:703: u_propagate.hold_valid_q stuck at 0

The top's survivors are 24, 92 and 104, as above. Survivor 20 forces bit 1
of the fourth pair's first product to 0 in the bilateral filter's pair sums,
a change of at most 2 in a sum whose weights the filter then divides out.
Whether that reaches a port after the division and rounding of all three
passes was not worked out, and no test aims at it. It stays open with the
others.

Filter product and epoch survivors
----------------------------------

Engine survivor 20 forces bit 1 of the corner tap's product to 0 in the
filter's pair sums (``pair_sum_q[4]``, which holds tap 8 alone). Tap 8 is the
pixel below and right of the centre, whose spatial weight is 1, so the mutant
takes 2 from ``2N + W`` whenever bit 1 of ``(2d + 1) c r`` is 1. That changes
``floor((2N + W) / (2W))`` only where ``2N + W`` is 0 or 1 modulo ``2W``, which
for an even ``W`` is a window exactly half way between two depths. Such a
depth rounds down instead of up, and the port sees it.

The earlier cases have such windows (11 in pass 1 of the zero case's first
tile, and 201, 65 and 18 in the three passes of the second shift tile), but in
every one of them all nine tap weights are multiples of four, so the two low
bits of every product are 0. Their confidences are multiples of 256, but for
one tile's samples.
The new engine run ``low_confidence`` has two tiles with low odd confidences:
splat 5 and sample 3 with range shift 1, and splat 3 and sample 7 with range
shift 2. The reference model gives them 43 windows exactly half way over the
three passes, 42 of them with a weight that is not a multiple of four. A copy
of the model with the mutant (not kept) changed 23 and 16 kept depths of the
two tiles. The expected results come from the reference model, as for every
other case. The mutant now fails at the first such depth::

    BENCH FAIL cycle 18512: tile 0 of case low_confidence, result beat 53:
    got 0d1a0d180d150d12 last 0, expected 0d1a0d180d150d13 last 0

Top survivor 92 keeps ``epoch_q`` at 1 from the first commit on. The epoch
serves one row of the interface's table, a commit in the cycle in which the
core takes the pending pose: the load takes the old pending copy, so the flag
must stay set. The setup unit copies ``epoch_q`` into ``pose_taken_epoch`` at
the load, and the registers clear the flag at the register edge that sees
``pose_taken`` only when the two epochs match. No other logic reads either
epoch. The mutant therefore changes the flag only when a commit is written
after the load has sampled ``epoch_q`` and before the register edge that sees
``pose_taken``.

In silicon the register flip-flops take the core values from before each edge.
``pose_taken`` is high in the two core cycles after the load, so when the load
falls on a register edge the clear comes two core cycles later, and a commit
written at the load's own edge lies between the two. In simulation the
register clock is ``divider_q`` through two buffer cells, with no delay, so
the register flip-flops fire after the core flip-flops of the same edge have
taken their new values. ``pose_taken`` is then seen at the load's own edge
when that is a register edge, and at the next core edge when it is not. A
commit written at that edge wins over the clear in both designs, and no
register edge lies between the load and that edge. The two epochs always
match at a clear, with or without the mutant, so the flag, ``STATUS``,
``irq`` and the frame's pose are the same. No zero-delay simulation of the RTL
or of a netlist can show the mutant at the ports, and the bench, the mutants
check and the netlist runs are all of that kind. It would need a gate-level
simulation with clock-tree delays, which is not run.

A copy of the bench with prints of ``u_setup.load``,
``u_regs.write_commit`` and ``u_regs.pose_clear`` (not kept, because the bench
may not reach inside the design) showed this for try 4 of the commit run: the
header at core cycle 25991, the load at core edge 25997, which is a register
edge, and the commit and ``pose_clear`` both at register edge 25997. A copy of
``rtl/dpe_regs.v`` with the mutant gave the same prints and tries and BENCH
PASS, in the simulator that the sign-off uses and in the four-state simulator.

The commit run was still changed so that it reaches that row of the table
for certain. Its tries held every header to the same phase of the register
clock, so a commit could land only on every other core cycle after the
header. Each header is now held to the phase that lets the commit land on the
aimed cycle, so the tries close in on the first landing that the frame does
not take, which is the cycle of the load, and the run fails unless they close
on one core cycle. The run lasts 37 us of simulated time as before::

    try 2: commit taken 5 core cycles after the header (aimed at 5), frame 5 expects pose Y, flag 0
    try 4: commit taken 6 core cycles after the header (aimed at 6), frame 7 expects pose X, flag 1
    try 5: commit taken 5 core cycles after the header (aimed at 5), frame 8 expects pose Y, flag 0
    commit taken by the frame up to 5 core cycles after the header, and not from 6 on

With the phase choice taken out of a copy of the bench, the tries landed 4 and
6 cycles after the header and no closer, and the run failed::

    BENCH FAIL the commit tries did not close in on one core cycle: 4 to 6

The same zero-delay order holds for every event from the core to the
registers (pose taken, frame started, bad destination): simulation sees each
one core cycle earlier than the hardware does when the event rises on a
register edge. The outcomes in the interface's table follow from the register
logic and hold in both, but the cycle offsets that the commit and bad
destination runs print are those of simulation.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``signoff run signoff/dpe_engine.toml --only mutants -j 4 --out build/so-eng-mut-base``
     - 3bb564b
     - PASS in 247 s, 27 of 30 and 18 of 20 caught, survivors 20, 21, 31,
       92 and 100
   * - ``signoff run signoff/dpe_engine.toml --only mutants -j 4 --out build/signoff-mutants-engine``
     - d64a918
     - PASS in 253 s, 28 of 30 and 18 of 20 caught, survivors 21, 31, 92
       and 100, survivor 20 caught by ``test=low_confidence``
   * - ``signoff run signoff/dpe_top.toml --only mutants -j 4 --out build/signoff-mutants-top``
     - 3166888
     - PASS in 916 s, 29 of 30 and 18 of 20 caught, survivors 24, 92 and
       104 as before
   * - ``signoff run signoff/dpe_engine.toml --only design,bench -j 4 --out build/so-eng-bench -v``
     - d64a918
     - PASS, 11 runs in 2.7 s
   * - ``signoff run signoff/dpe_top.toml --only bench -j 4 --out build/so-top-bench-before``
     - 3bb564b
     - PASS, 11 runs in 33.0 s, the commit run 5.3 s
   * - ``signoff run signoff/dpe_top.toml --only design,bench -j 4 --out build/so-top-bench -v``
     - 3166888
     - PASS, 11 runs in 28.0 s, the commit run 3.4 s

The bench times are those of a machine with a load of about 9, so they
vary by a second or two a run. The top's mutants run was not repeated on
3bb564b, so its caught counts before the change were not measured here. Its
survivors are those of the earlier runs.

Register reset fix
------------------

The whole sign-off of the top of 3200fb2 drew another set of mutants from
the changed RTL and left four alive: 23 (a luma memory's chip enable stuck
at 1 in one engine), 26, 92 and 104. Mutant 26 inverts the reset condition of
``axil_rise_next_q`` in ``dpe_clk_rst``, so that the register reset stages
step at every core edge instead of only where the two-cycle paths of the
constraints allow. In zero-delay simulation the register domain samples
the stages in the same time step, so no port showed it. The top bench of
8d290d3 adds a check at the ports: no AXI4-Lite ready, valid or ``irq`` may
change at a core edge at which ``axil_clk_out`` does not rise and then meet
a rising edge at the next core edge. With mutant 26 applied by hand to a
copy of the RTL, ``test=reset_together,reset_overlap,tiles_reset`` fails at
core cycle 2212; every top test passes on the RTL itself. The whole
sign-off of the top of 2dbe1e5, with that bench and the same RTL, left
three alive, 23, 92 and 104, each described as in the run of 3200fb2, and
caught 26. Mutant 23 was not examined.
