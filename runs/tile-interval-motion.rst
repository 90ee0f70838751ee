Tile interval against motion
============================

The engine's tile interval is set by propagation, 11,775 cycles at
``LANES`` = 1 and 5,945 at ``LANES`` = 2, as long as the packet, splat and
merge of the next tile end first. Bank conflicts in the splat lengthen that
fill side, and how often they occur depends on how the source window is turned
and scaled onto the tile. This run measured both sides in the simulator, from
the identity mapping to one in which every splat meets the same bank, to check
the figures of the Tile schedule section of the specification.

Bench and cases
---------------

The engine testbench was copied outside the checkout with two changes. The
watchdog's ``TILE_CYCLES`` is 40,000, so that slow cases are not cut off, and
``LANES`` is taken from the define ``BENCH_LANES``. A second copy also prints
the cycle of each control event of ``u_ctrl`` (``tile_begin``,
``lane_start``, ``window_done``, ``merge_start``, ``merge_done``,
``hand_over`` and ``propagate_done``). Every build read the engine's RTL from
its design file list and the cell and macro models under ``sim/``, all
unchanged, and the engine's lane count was set by a second top module::

    module bench_lanes;
        defparam dpe_engine_tb.dut.LANES = `BENCH_LANES;
    endmodule

Each case ran as ``+test=workload`` at the bench's default clock period, in
single-thread runs, three at a time.

The cases were written with ``raw_params`` and ``write_engine_case`` of
``model/make_cases.py``, with ``CASE_DIR`` pointed outside the checkout. A
case holds five equal tiles of the NEAR scene (eye 0, tile 7, 7), whose window
has no zero depth. Window pixel (u, v) is placed at tile position
A0 + u DU + v DV, without perspective or translation, and the window centre
(47.5, 47.5) lands on the tile centre (31.5, 31.5). A case turned by ``roll``
degrees and scaled by ``s`` was made as follows, with ``dx`` and ``dy`` at 0
but in the edge cases::

    import math, make_cases as mc, scene as sc

    t = math.radians(roll)
    du = (s * math.cos(t), s * math.sin(t))
    dv = (-s * math.sin(t), s * math.cos(t))
    a0 = (31.5 + dx - 47.5 * (du[0] + dv[0]),
          31.5 + dy - 47.5 * (du[1] + dv[1]), 1.0)
    params = mc.raw_params(a0, du + (0,), dv + (0,), (0, 0, 0))
    tile = mc.EngineTile(sc.NEAR, 0, 7, 7, params, samples)
    mc.write_engine_case('workload', [tile] * 5)

The transposed window uses ``du = (0, s)`` and ``dv = (s, 0)``. The one-bank
case uses ``du = (0, s)``, ``dv = (1/96, 0)`` and ``a0 = (0, 31.5 - 47.5 s)``,
so that the whole window falls on the first two tile columns, which lie in
bank 0, and its 64 samples are ``(0, y, 500 + y)``, also on bank 0. The edge
cases add a sub-pixel offset ``(dx, dy) = (o, o / 2)`` and 64 scattered
samples ``(h & 63, (h >> 6) & 63, 600 + ((h >> 12) & 4095))`` with
``h = sc.mix(k)`` for k from 0 to 63. The other cases have no samples.

Intervals
---------

Every run ended with ``BENCH PASS``, and within a case every interval was
equal. The repository's own workload case gave the figures of the
specification.

.. list-table::
   :header-rows: 1

   * - case
     - interval, ``LANES`` = 1
     - interval, ``LANES`` = 2
   * - ``eng_workload`` of ``tests/cases``
     - 11,775
     - 5,945
   * - identity
     - 11,775
     - 5,945
   * - roll 45°
     - 11,775
     - 5,945
   * - roll 60°
     - 11,775
     - 6,938
   * - roll 75°
     - 11,775
     - 8,432
   * - roll 90°, and the transposed window at scale 1
     - 12,064
     - 10,168
   * - roll 45°, scale 0.8
     - 11,775
     - 6,326
   * - roll 40°, scale 2/3
     - 11,775
     - 6,680
   * - roll 45°, scale 2/3
     - 12,024
     - 7,361
   * - transposed window, scale 2/3
     - 18,874
     - 14,938
   * - one bank, scale 1
     - 13,415
     - 13,025
   * - one bank, scale 2/3
     - 19,161
     - 15,225

The other cases gave 11,775 and 5,945. They were roll 2° to 30° at scale 1,
scale 2/3 to 1.5 without roll, roll 20° and 30° at scale 2/3, roll 30° and 35°
at scale 0.8, roll 30° to 60° at scale 1.5, roll -45°, 50° and 135° at
scale 1, and all the edge cases below.

The edge cases were read on the fill side, from ``tile_begin`` to
``merge_done`` of the third tile. With scattered samples and no conflicts this
takes 5,284 cycles at ``LANES`` = 2 and 9,892 at ``LANES`` = 1.

.. list-table::
   :header-rows: 1

   * - roll
     - scale
     - offset ``o``
     - fill side, ``LANES`` = 1
     - fill side, ``LANES`` = 2
   * - 10°
     - 0.8
     - 0.4
     - 9,892
     - 5,284
   * - 15°
     - 0.8
     - 0.3
     - 9,892
     - 5,284
   * - 20°
     - 0.8
     - 0.1
     - 9,892
     - 5,356
   * - 20°
     - 0.8
     - 0.45
     - 9,892
     - 5,359
   * - -20°
     - 0.8
     - 0.2
     - 9,892
     - 5,373
   * - 20°
     - 2.0
     - 0.3
     - 9,892
     - 5,284
   * - 25°
     - 0.75
     - 0.2
     - 9,892
     - 5,596
   * - 30°
     - 1.0
     - 0.4
     - 9,892
     - 5,385
   * - 30°
     - 1.2
     - 0.3
     - 9,892
     - 5,284
   * - 30°
     - 0.8
     - 0.25
     - 9,892
     - 5,602
   * - 30°
     - 0.8
     - 0.5
     - 9,892
     - 5,590
   * - -30°
     - 0.8
     - 0.3
     - 9,892
     - 5,604
   * - 30°
     - 0.75
     - 0.2
     - 9,905
     - 5,680

The one-bank case at scale 2/3 and ``LANES`` = 1 prints, for its third tile::

    EV 19428 lanes
    EV 31200 propagate_done
    EV 38398 window_done
    EV 38424 header
    EV 38450 merge_start
    EV 38578 merge_done
    EV 38587 hand_over
    interval between tiles 2 and 3: 19161 cycles

An earlier run of the same 50 cases in Verilator, from which the Tile schedule
figures were taken, gave the same interval and the same event spans to the
cycle in all 208 figures that it recorded.

Against the specification
-------------------------

The lanes take 5,121 cycles from ``lane_start`` to ``window_done`` for the
identity case at ``LANES`` = 2, which is the "about 5,100 cycles" of the
packet side.

Within 20° of roll and at scale 0.8 or more the interval stays at 11,775 and
5,945. At ``LANES`` = 2 the conflicts cost at most 89 cycles (5,373 against
5,284), which bears out "under about 100 cycles a tile", and at
``LANES`` = 1 they cost nothing. The bench intervals hold further out as well,
up to 45° at scale 1 and 35° at scale 0.8, but the bench feeds the packet
faster than the top's shared stream, so the top has less margin. The fill side
at 30° and scale 0.8 reaches 5,604 cycles, 341 below the interval, while in
the cases within the stated limit the margin is 572 cycles or more.

In the one-bank case at ``LANES`` = 1 the window takes 18,970 cycles from
``lane_start``, which is the bound of 2 x 9,216 = 18,432 cycles plus the
packet ahead of the pixels. The 64 samples on bank 0 take 128 cycles from
``merge_start`` to ``merge_done``, against 76 for scattered samples. The bench
interval of 19,161 cycles comes to about the specification's 19,400 once the
top's longer packet is added. At ``LANES`` = 2 no case came near that figure.
The longest interval was 15,225 cycles, in the one-bank case, so the
specification's 19,400 at ``LANES`` = 2 stands as a derived bound and was not
measured.

Not run
-------

The top was not simulated, so the 770 cycles of a packet on the shared stream
are taken from the specification, and the intervals above are those of the
engine alone. No case had a perspective term, a translation, another scene or
unequal tiles, and no pose went through the setup unit. The netlists and a
random start state were not simulated.
