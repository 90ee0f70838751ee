Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases came from a later
reading of the plan and the requirements. Each fault that held is listed below
with the fix that the specification now carries and the test or run that
covers it. Bench runs are named as ``bench:RUN`` for the top bench
(``tb/dpe_top_tb.sv``) and ``engine:RUN`` for the engine bench
(``tb/dpe_engine_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A collector that sends whole tiles in arrival order serializes the six
       third passes (at least 10,440 cycles a tile) and can deadlock the
       input stream when one engine runs out of credits with a beat at the
       head of the stream.
     - high
     - Round-robin collector by beat, tile number on every output beat,
       ``m_axis_tlast`` per tile, engine starts staggered by 1,100 cycles.
     - ``bench:workload`` (tile_cycles x lanes at most 13,200, ordering
       check); ``bench:backpressure``
   * - 2
     - At a still head both lanes hit one word in every cycle. One lane a
       cycle doubles the splat time, and forwarding by pixel loses the
       neighbour's minimum because the banks have no write mask.
     - high
     - Same-word splats join one read-modify-write with two compares,
       in-flight compare and forwarding by word, whole-word writes.
     - splat pipeline model (``make model``); ``engine:zero``,
       ``engine:odd_shift``, ``engine:one_pixel``; splat unit test
   * - 3
     - A source that sends each tile whole runs the stream at one engine's
       rate, about 2.5 ms a frame pair.
     - high
     - One tile per engine in flight, interleaved beats, a beat for engine
       ``e`` only while ``s_axis_dest_ready[e]`` is 1.
     - ``bench:workload``; ``bench:slow_source`` (one engine withheld while the
       others progress)
   * - 4
     - A NoC link that registers valid every cycle sends a beat twice after
       the compositor lowers ready, and a valid/ready compositor loses beats.
     - high
     - Stage 1 registers valid AND the registered west ready; the east port
       has a stated ready latency of the cycle ready falls and five more.
     - ``bench:noc`` (ready dropped for 1 and 10 cycles, three cycles
       each way); three-stage structural count (layout checks)
   * - 5
     - The active pose in the register domain is lost on a register reset,
       intrinsics change mid-frame, and a one-cycle core strobe is missed by
       the divided clock.
     - medium
     - Active pose and intrinsics in ``dpe_setup`` on ``core_clk``, loaded
       at a frame's first header, kept through a register reset; core events
       held two core cycles.
     - ``bench:reset_axil``; ``bench:commit``; ``bench:frame_order``
   * - 6
     - A ready output that falls only at the next edge after a reset lets a
       transfer through into logic that is being reset.
     - medium
     - Both reset edges synchronized; readies fall from flip-flops one cycle
       before the logic resets, so no transfer meets logic in reset and no
       reset pin reaches an output through logic alone.
     - ``bench:reset_core``, ``bench:reset_axil``, ``bench:reset_noc``
   * - 7
     - About 1,780 SRAM inputs an engine with 50 ps of hold need thousands of
       hold buffers, and B0's larger hold uncertainty overruns the ECO's
       added-cell budget.
     - medium
     - SRAM clock pins on their own branch about 30 ps early; A0 repairs hold
       with a 10 ps margin and keeps room in the pin channels.
     - routed layout: hold-buffer share 2.6% at the engine and 5.7% at the
       top in A0 (runs/engine-route.rst, runs/top-route-timing.rst); B0's
       added cells not yet run
   * - 8
     - An IR split of 0.5% engine and 1.5% top leaves the top short at
       2.1 W/mm2.
     - medium
     - 0.4% engine and 1.6% top, bumps at most 45 um apart on each rail.
     - ``signoff`` ir at both levels with the bump map: 0.91% at the engine
       and 3.4% at the top, both over their shares (runs/signoff-engine-first.rst,
       runs/signoff-top-first.rst)

Lower-severity notes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - settled by
     - covered by
   * - A 45 um spine carries about 810 long wires at 70% of its tracks
       before local nets.
     - Spine of about 55 um.
     - top global and detailed route with no overflow (runs/top-route.rst)
   * - About 15,000 engine flip-flops take most of the cell area once they
       are scan flip-flops.
     - Outline sized from the synthesized area with scan and repair counted.
     - engine floorplan run in runs/
   * - Beats for engine 6 or 7 had no outcome.
     - Accepted, discarded, bad-destination status and interrupt.
     - ``bench:bad_dest``
   * - Windows with no confident pixel give 0/0 in the normalize divide.
     - The result is the empty entry (depth 65535, confidence 0).
     - ``engine:outside``; propagation unit test
   * - Pass 3 reads 30 words a row, so a row change moves the read two
       banks on.
     - Write lag not 0 and not 6 modulo 8 in pass 3.
     - propagation unit test
   * - One engine alone hides the stream and collector faults.
     - tile_cycles comes from the six-engine workload.
     - ``bench:workload``
   * - The kit's two-port register file model is single-port and the
       64 x 28 memory has no model.
     - The project's own models of both.
     - every bench run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - #
     - failing case
     - fix
     - covered by
   * - 1
     - Shadow writes for the next pose, made while a commit is pending,
       reach the frame at its first header, which then uses a pose that never
       existed. A commit that meets the clear of the pending flag is lost.
     - The commit copies all shadows into a pending copy in one register
       cycle; the core loads only from it; a commit wins over a simultaneous
       clear.
     - ``bench:commit``
   * - 2
     - After a core reset in mid-tile the banks keep the dropped tile's
       depths, which then win the minimum in the next tile.
     - After every core reset both sets are cleared, sixteen banks at once,
       before any splat.
     - ``engine:reset_mid``
   * - 3
     - A core reset could erase the active pose while the registers still
       show it, and nothing reloads it.
     - The active pose and intrinsics have no reset and keep their values.
     - ``bench:reset_core``
   * - 4
     - A ready output gated directly by an asynchronous reset falls inside
       the neighbour's setup window.
     - Both reset edges synchronized; readies lowered from flip-flops first.
     - ``bench:reset_core``, ``bench:reset_noc``; timing of the ready outputs
   * - 5
     - A divider reset by the core reset stops the register clock during a
       core reset, so a register read cannot finish.
     - The divider is reset only while the core and register resets are both
       low, and runs through either alone.
     - ``bench:reset_core`` (register read during the reset)
   * - 6
     - With the divider bypassed in test, register-domain flip-flops launch
       earlier, and no mode times those capture paths for hold.
     - The shift mode fixes ``scan_mode`` at 1 and leaves ``scan_en`` free,
       so hold is checked on data and scan paths with the bypass.
     - shift-mode timing of the top (placed: ``signoff run --early``; routed:
       not yet run)

Faults found in the first layout
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - #
     - failing case
     - fix
     - covered by
   * - 1
     - While ``core_rst_n`` and ``axil_rst_n`` are both low the divider is
       held, and the register domain's reset stages ran on ``axil_clk``. The
       register file took no reset then, so its readies, valids and ``irq``
       kept their values (unknown from power-up), and a write taken just
       after the release was dropped by the late reset.
     - The register reset synchronizer and stages run on ``core_clk`` and
       gate the register outputs, and the logic stays in reset for two
       ``axil_clk`` edges after the divider starts again.
     - ``bench:reset_together``, ``bench:reset_overlap``, ``make
       reset-unit``, ``make xcheck-top``
   * - 2
     - A tile's last beat taken at the edge at which the core reset reaches
       the collector was not counted in ``TILES_OUT``.
     - ``m_axis_tvalid`` falls with a copy of the core ready stage of its
       own, a cycle before the logic reset.
     - ``bench:tiles_reset``
