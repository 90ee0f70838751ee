Top repair after routing
========================

The routed top of 5637978 (the frozen RTL, route-10 in the table) missed sign-off
in two checks at SS, and its hold at FF was under the 10 ps margin that A0 keeps
for the B0 change. The top now gets a stage of its own between detailed routing
and fill, ``flow/dpe_top/route_repair.tcl``, described in ``flow/README.rst``.
This record gives the misses, their causes and the figures before and after.
Both sign-off runs used the same routed database of 5637978 as their start: the
first on it as routed, the second after the new stage and the finish that
follows it (route-12).

Misses before the repair
------------------------

Sign-off of route-10 (``--only slack,electrical,clocks``) read::

    fail slew/func/SS: 22 pins over; worst load_slew44065/A 0.2498 ns (at most 0.16), rebuffer3585/A 0.2473 ns (at most 0.16)
    fail slew/func/FF: 1 pins over; worst m_axis_tdata[38] 0.2073 ns (at most 0.16)
    fail setup/func/SS: -0.0034 ns (at least 0), m_axis_tready to u_collector.u_skid_gate.u_icg/ENA; 1 of 55747 endpoints miss

Hold was met, but with +6.2 ps at FF in func mode and +5.0 ps at FF in shift
mode, both at ``s_axis_tdata[14]`` into ``u_distributor.in_data_q[14]``.
The slew misses of this route are not the ten of the earlier record
(``load_slew26269/A``, ``s_axis_dest_ready[5]``, ``clkbuf_3_0_0_core_clk/A``).
The layout was built again since, and the names and the count follow the
build. No clock net is among them here.

Causes
------

Twenty of the 22 pins lie on the ``scan_mode`` tree. ``rebuffer3582``, a BUFx2,
drives 114 um of M2 to M4 to eight loads, among them the reset and link bypass
multiplexers in ``u_clk_rst``, and ``rebuffer3590`` drives 113 um to two more
buffers. The functional SDC holds ``scan_mode`` at 0, and the timer checks no
slew on a net under case analysis, so neither the repair after the tree nor the
one at global route ever saw these nets. Sign-off checks them in every mode.
With ``scan_mode`` released, the flow's own timing reads the same 22 pins and
the same slews as sign-off on sign-off's parasitics.

The other two are output ports on the north edge. Every north port reaches the
spine on M7 over the north engine, about 150 um with no row for a repeater.
About 30% of the north edge lies under the M7 power straps (0.544 um pairs every
5.4 um). The router leads a pin that falls on a strap down the nearest free
track, and for ``m_axis_tdata[38]`` those were the tracks on both sides of its
own wire: ``m_axis_tdata[40]`` runs at x 541.264 and ``m_axis_tdata[42]`` at x
541.392, either side of 541.328, for the whole crossing. Sign-off's extraction
gives that wire 18.2 and 18.0 fF of coupling to them, 41.5 fF in all against
15.5 fF for ``m_axis_tdata[37]``, which has the same length and no close
neighbour.

The setup miss is the enable of the collector's skid clock gate, which comes
from the input ``m_axis_tready`` through five cells. The tree clocks the gate
at 467 ps and the registers at a mean of 664 ps at SS, and the input budget
counts from the mean, so the enable has about 200 ps less than a register
input would have.

Fix
---

The new stage extracts the routed wires, with the platform's via resistance on
the cuts, which the technology LEF leaves at zero. The final report now sets
the same resistance. The stage then:

- gives the 41 north port wires whose slew was over 110 ps a rule of two free
  M7 tracks on either side, and routes them again,
- repairs slew with a 31% margin with ``scan_mode`` released,
- repairs setup toward 20 ps without changing logic or pins,
- puts one BUFx2 in front of the clock pin of each clock gate whose enable
  still misses (here ``u_collector.u_skid_gate.u_icg``),
- repairs hold to 10 ps,
- places the new and resized cells with all others locked and routes the
  touched nets again, in rounds until the figures hold.

The run on route-10 took two rounds and 93 s (three threads). It added 490
cells (150 slew buffers, 340 hold buffers, the gate's delay buffer) and resized
about 260. Its own timing read::

    Route repair before: setup -0.8 ps, hold 9.1 ps, TNS -0.8 ps
    Route repair before: 20 pins over 160 ps, 263 over 110 ps
    Route repair round 1: setup 3.2 ps, hold 12.7 ps, TNS 0.0 ps
    Route repair round 1: 0 pins over 160 ps, 60 over 110 ps
    Route repair round 2: setup 18.9 ps, hold 12.7 ps, TNS 0.0 ps
    Route repair round 2: 0 pins over 160 ps, 53 over 110 ps

The router ended with no violation; 336 um of the spaced wires were written as
taper next to their pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10, before
     - route-12, after
   * - sign-off setup WNS at SS, func (ps)
     - -3.4 (1 end)
     - +18.4
   * - sign-off hold WNS at FF, func (ps)
     - +6.2
     - +11.8 (``noc_in_data[208]`` into NoC stage 1)
   * - sign-off hold WNS at FF, shift (ps)
     - +5.0
     - +10.6 (``s_axis_tdata[65]``)
   * - sign-off pins over 160 ps at SS
     - 22, worst 249.8 ps
     - 0, worst 156.0 ps (``s_axil_rdata[22]``)
   * - pins over 110 ps, flow's own timing with ``scan_mode`` free
     - 263
     - 53
   * - flow setup and hold (``final_summary.txt``, ps)
     - -9.2, +9.2
     - +10.5, +12.5
   * - sign-off port-register skew, shift mode, core_clk (ps)
     - 330.7 at SS, 255.2 at TT (``u_clk_rst.divider_q``)
     - 332.2 at SS, 256.4 at TT (the same register)
   * - router violations
     - 0
     - 0
   * - instances
     - 273,463
     - 274,093

The sign-off figures come from ``signoff run signoff/dpe_top.toml --only
slack,electrical,clocks -j 3``, before on the routed build of 5637978 and after
on the same route repaired by this commit, each in a folder of its own. Both
checks pass after the repair, and sign-off then asks for the pending rows
``dpe_top:electrical`` and ``dpe_top:slack`` to go. With them gone, a third run
(``--only slack,electrical -j 3``, same route) reads::

    PASS  electrical   13 of 13 items passed, 803 s
    PASS  slack        36 of 36 items passed, 808 s The flow's
figures of route-12 include the via resistance, those of route-10 do not.

You can repeat the stage on a routed top with::

    make route-repair-top THREADS=3
    make routed-top

``make final-top THREADS=2`` in a fresh clone of 9ffad12, given the engine
views and the top netlist of the same build, laid the top out again from the
floorplan through the new stage in 8 minutes. It reached the same route before
the stage, the same ``Route repair`` lines (84 s for the stage) and the same
flow figures, and ``make routed-top`` passed with an empty violation report.

``make equiv-top THREADS=2`` proved the repaired netlist of route-12 equal to
the RTL in 26 s (equivalent, exit 0).

What was tried and not kept
---------------------------

route-11 placed the north ports only in the gaps between the M7 straps, two
tracks clear of them, after the power grid (a pitch of 0.346 um in place of
0.55 um). The whole top had to be laid out again, and the new tree clocked the
registers behind the collector's output gate about 109 ps after the mean, so
the flow read -54.4 ps of setup at ``m_axis_tdata[22]``. A first version of
the stage, with one round and no delay at the clock gates, took that layout to
-27.7 ps only. Spacing all 552 north port wires in the stage, in
place of the slow ones, sent ``s_axis_tdata[82]`` and ``s_axis_tdata[192]``
round the straps to 277 and 257 um, and left their buffers at 225 and 205 ps.

Open
----

- The clocks check fails before and after the repair in shift mode only, and
  not at the registers of the earlier record: the clock divider register
  ``u_clk_rst.divider_q`` is clocked 330.7 ps ahead of the mean at SS and
  255.2 ps at TT, against 250 ps (5% of the 5 ns shift period). In shift mode
  ``scan_en`` reaches every flop, so every flop counts as a port register, and
  the tree clocks the divider early because the ``axil_clk`` tree hangs below
  it. The stage does not touch that part of the tree, and the clocks check took
  over an hour in each run (4,590 s and 3,777 s). Func mode passes, so the
  spread of 48 ps at ``m_axis_tvalid`` is not seen on this build.
- The stage's extraction reads the coupling of the port wires lower than
  sign-off's. It counted 20 pins over 160 ps where sign-off counted 22, and it
  chose the port wires to space by its own slew. After the repair
  ``s_axil_rdata[22]`` still reads 156 ps in sign-off, so the north port wires
  remain the largest part of the work toward 110 ps for B0.
- The other sign-off checks, the bench and ``make flat-timing`` were not run
  on route-12. ``scripts/flat_timing.tcl``
  and ``make slack-top`` read the ``dpe_top:slack`` row, which is gone; the
  placed slack stands under ``slack-top`` in ``signoff/pending``.
