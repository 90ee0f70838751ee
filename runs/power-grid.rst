Power grid and static IR drop
=============================

The static drop of both levels was measured on the routed build of this
commit, and the engine's grid was then probed by rebuilding only the grid on
the routed engine and running the drop analysis on it.

Cause
-----

At the engine, the drop is local. Sign-off reports::

    fail drop/VDD: 0.90698 % (at most 0.4), 5.71 mV at u_merge.u_samples.u_macro (286.445, 61.344)
    fail drop/VSS: 0.84095 % (at most 0.4), 5.3 mV at u_merge.u_samples.u_macro (286.445, 60.96)

The probe's map puts the worst nodes in a patch of about 25 x 12 um west of
the sample memory (x 250 to 280 um, y 54 to 66 um), which holds about 2,700
cells. Its drop is ten times the engine's average. The M5 and M6 straps and
the M2-to-M5 via stacks are complete there, so the drop comes from the rails
and the via stacks between the M5 straps. Halving the M6 pitch changed
nothing, and narrower M5 straps at a finer pitch were worse, because each
stack then has fewer cuts.

At the top, with the supply ideal at every M9 strap, the drop is 0.34%
(2.14 mV), within the 1.6% budget. Sign-off has so far fed the top at all its
M9 pins, not at the bumps. The bump points that the floorplan writes
(``power_sources.toml`` in the flow's results) are now given to sign-off in
``signoff/dpe_top.bumps.toml``.

Engine strap pitch
------------------

The probe runs at the typical activity of the analysis tool (219 mW, against
165.6 mW in sign-off's workload), so only its ratios are used.

========================================  ===========  ===============
M5 straps (width, pitch per rail pair)    probe drop   sign-off scaled
========================================  ===========  ===============
0.12 um, 2.16 um (built)                  2.48%        0.91%
0.12 um, 1.08 um                          1.50%        0.55%
0.12 um, 0.72 um                          1.22%        0.45%
0.12 um, 0.54 um                          0.96%        0.35%
0.024 um, 0.54 um                         1.85%        0.68%
0.12 um, 1.08 um, M6 at 2.16 um           1.43%        0.52%
========================================  ===========  ===============

Only straps of 0.12 um at 0.54 um meet 0.4%, and they cover about 58% of M5,
which the engine also routes on. The grid in ``flow/dpe_engine/pdn.tcl`` is
therefore left unchanged until a routed build shows that M5 can carry it.

Commands
--------

::

    signoff run signoff/dpe_top.toml --only ir -j 3 --out build/so_top_ir
    signoff run signoff/dpe_engine.toml --only ir -j 3 --out build/so_eng_ir

The probe reads the engine's ``6_final.odb``, removes the grid with
``pdngen -ripup``, sources a copy of ``pdn.tcl`` with the strap settings above,
and runs ``analyze_power_grid -net VDD`` with the SS libraries.

Not checked
-----------

No level was rebuilt, so routing with a denser M5 grid is untried. The top's
drop with the bump sources has not been measured, and the VSS bumps land on
one M9 strap each where the VDD bumps land on two. The probe's figures are
VDD only.
