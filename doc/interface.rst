Muhabura-DPE interface
======================

This is what you see at the ports and registers of ``dpe_top`` and of the
hardened engine ``dpe_engine``. The arithmetic and the schedules behind them
are in the specification (doc/spec.rst). Every signal is active high unless
its name ends in ``_n``, and every bus is little-endian.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``noc_clk``
     - in
     - 1
     -
     - NoC clock, 1.1 GHz, asynchronous to ``core_clk``
   * - ``axil_clk_out``
     - out
     - 1
     -
     - forwarded AXI4-Lite clock, ``core_clk`` divided by two
   * - ``core_rst_n``, ``axil_rst_n``, ``noc_rst_n``
     - in
     - 1 each
     - async
     - resets of the three domains
   * - ``s_axis_tdata``
     - in
     - 256
     - core_clk
     - input stream data
   * - ``s_axis_tdest``
     - in
     - 3
     - core_clk
     - engine 0 to 5
   * - ``s_axis_tuser``
     - in
     - 2
     - core_clk
     - bit 0: header beat; bit 1: first header of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a tile
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - core_clk
     - handshake
   * - ``s_axis_dest_ready``
     - out
     - 6
     - core_clk
     - room for eight more beats for engine ``e``
   * - ``m_axis_tdata``
     - out
     - 128
     - core_clk
     - eight result depths
   * - ``m_axis_tuser``
     - out
     - 16
     - core_clk
     - tile number of the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a tile
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - core_clk
     - handshake
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - axil_clk_out
     - write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - axil_clk_out
     - write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - axil_clk_out
     - write response, always OKAY
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - axil_clk_out
     - read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - axil_clk_out
     - read data, always OKAY
   * - ``irq``
     - out
     - 1
     - axil_clk_out
     - interrupt, level
   * - ``noc_in_data``, ``noc_in_user``, ``noc_in_valid``, ``noc_in_ready``
     - in, in, in, out
     - 512, 6, 1, 1
     - noc_clk
     - NoC link from the ISP, west edge
   * - ``noc_out_data``, ``noc_out_user``, ``noc_out_valid``, ``noc_out_ready``
     - out, out, out, in
     - 512, 6, 1, 1
     - noc_clk
     - NoC link to the compositor, east edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     -
     - chains 0 to 7 on ``core_clk`` through the top and all six engines,
       chains 8 and 9 on ``noc_clk``

Input stream
------------

A tile arrives as one packet for the engine that ``s_axis_tdest`` names: one
header beat (``s_axis_tuser[0]`` = 1), then ``ceil(count / 8)`` sample beats,
128 luma beats and 576 depth beats, the last with ``s_axis_tlast``. The header
of a frame's first tile also has ``s_axis_tuser[1]`` = 1, and a source sends
every header of a frame before any header of the next.

.. list-table::
   :header-rows: 1

   * - beat
     - fields
   * - header
     - ``tx`` (4:0), ``ty`` (9:5), eye (10), sample count 0 to 64 (17:11), zero above
   * - sample
     - eight samples of 32 bits: x (5:0), y (11:6), depth (27:12), zero (31:28)
   * - luma
     - 32 pixels of 8 bits, raster order of the 64 x 64 tile store
   * - depth
     - 16 pixels of 16 bits, raster order of the 96 x 96 source window

The source keeps one tile for each engine in flight and interleaves their
beats. It sends a beat for engine ``e`` only while ``s_axis_dest_ready[e]`` is
1, which promises room for at least eight more beats for that engine. A
source that sends whole tiles one after another runs the stream at one
engine's rate and misses the frame time. ``s_axis_tready`` falls only when
that rule is broken or during reset.

Output stream
-------------

Each beat carries eight depths of one tile, the first in bits 15:0, and the
tile number ``324 eye + 18 ty + tx`` on ``m_axis_tuser``. A tile is 421 beats;
the last has four depths in bits 63:0, zero above, and ``m_axis_tlast``. Beats
of one tile come in raster order of the kept 58 x 58 pixels. Beats of
different tiles interleave, in no fixed order. ``m_axis_tvalid`` is held until
``m_axis_tready``, and the data do not change while it is held.

NoC link
--------

The west port is plain valid/ready: a beat passes when ``noc_in_valid`` and
``noc_in_ready`` are both 1. The beat leaves the east port exactly three
``noc_clk`` cycles later with ``noc_out_valid`` for one cycle. The east port is
not valid/ready: ``noc_out_valid`` is never held, and the compositor must take
every beat that arrives in the cycle in which ``noc_out_ready`` is 0 for the
first time and in the five cycles after. ``noc_in_ready`` follows
``noc_out_ready`` three cycles later. The link holds no beat of its own and
never reorders, drops or repeats one.

Registers
---------

The registers are on ``axil_clk``, at 32-bit offsets of a 12-bit address.
Address bits 1:0 are ignored. Writes honour ``s_axil_wstrb``. The read address
is registered before it is decoded, so ``s_axil_arready`` is 0 while no read is
waiting and rises in the cycle after ``s_axil_arvalid``, and the read data
follow one cycle later. Offsets and bits not listed read 0 and ignore writes,
and ``COMMIT`` reads 0. Both responses are always OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44504501
     - block identifier and version
   * - 0x004
     - ``COMMIT``
     - WO
     - 0
     - bit 0: write 1 to copy the pose and intrinsics shadows into the pending copy
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0: commit pending
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0: pose taken; bit 1: frame started; bit 2: bad destination
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits; ``irq`` is the OR of the enabled status bits
   * - 0x014
     - ``FILTER``
     - RW
     - 3
     - bits 2:0: range shift
   * - 0x018
     - ``CONFIDENCE``
     - RW
     - 0x4000_1000
     - bits 15:0: splat confidence; bits 31:16: sample confidence
   * - 0x01C
     - ``TILES_OUT``
     - RO
     - 0
     - tiles whose last beat left ``m_axis``, wrapping
   * - 0x040 + 4 (3i + j)
     - ``R_ij``
     - RW
     - identity (0x4000_0000 on the diagonal)
     - rotation, Q2.30
   * - 0x064, 0x068, 0x06C
     - ``T0`` to ``T2``
     - RW
     - 0
     - translation, Q16.16 depth units
   * - 0x070, 0x074
     - ``FX``, ``FY``
     - RW
     - 0x0200_0000
     - focal lengths, Q16.16 pixels
   * - 0x078, 0x07C
     - ``CX``, ``CY``
     - RW
     - 0x0200_0000
     - principal point, Q16.16 pixels
   * - 0x080, 0x084
     - ``IFX``, ``IFY``
     - RW
     - 0x0080_0000
     - reciprocal focal lengths, unsigned Q0.32

The pose (``R_ij``, ``T*``) and intrinsics (``FX`` to ``IFY``) registers are
shadows and read back what was written. ``FILTER`` and ``CONFIDENCE`` are not
double-buffered: the distributor copies them into each tile's packet when the
tile's header is processed, so a write during a frame takes effect at the
next tile.

The active pose and intrinsics have no reset. Before the first frame after
power-up, you must write them and commit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes on one word, or one entry
     - joined into one read-modify-write; each entry keeps the lowest depth
   * - a splat to a word still in flight
     - takes the in-flight word; the result is as if the operations ran one
       after another
   * - a sample on a splatted pixel
     - the sample replaces it; of two samples on one pixel the later wins
   * - six engines on the collector
     - round-robin by beat; beats of one tile keep their order, the order
       between tiles is free
   * - link credits at zero
     - the sender waits; no beat is lost
   * - commit during a frame
     - the frame keeps its pose. The commit is taken when the setup unit takes
       the next frame's first header, which can be after ``s_axis`` accepted
       that header
   * - commit in the cycle in which the core takes the pending pose
     - the commit wins; the new pose is taken at the next frame
   * - shadow writes after a commit, before the header
     - do not reach the pending copy until the next commit
   * - ``FILTER`` or ``CONFIDENCE`` written during a frame
     - taken by the next tile whose header is processed
   * - write and read of one register
     - a read whose address is taken at or before the edge at which
       ``s_axil_bvalid`` rises for the write returns the value before the
       write, and a later read the value after it
   * - ``IRQ_STATUS`` write-one-to-clear in the cycle in which the bit is set
     - the bit stays set
   * - a beat with ``s_axis_tdest`` 6 or 7
     - accepted and discarded; sets bad destination
   * - a transfer in the first cycle in which a ready is 1 after a reset
     - accepted and handled normally

Resets
------

Each reset input is active low and asynchronous, and must stay low for at
least four cycles of its domain's clock. ``core_clk`` and ``noc_clk`` must run
during reset. ``axil_clk_out`` stops low while ``core_rst_n`` and
``axil_rst_n`` are both low. No transfer is accepted while the logic behind a
port is in reset. What a reset of one domain alone does is given in the
specification.

The outputs fall after a reset input falls and rise after it rises at these
clock edges, counted from the change of the input:

.. list-table::
   :header-rows: 1

   * - outputs
     - 0 from
     - ready again
   * - ``s_axis_tready``, ``s_axis_dest_ready``, ``m_axis_tvalid``
     - the third ``core_clk`` edge after ``core_rst_n`` falls
     - ``s_axis_tready`` within four ``core_clk`` edges after it rises
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``, ``irq``
     - the fourth ``core_clk`` edge after ``axil_rst_n`` falls, whether or not
       ``axil_clk_out`` runs, and from the fourth ``core_clk`` edge after
       power-up when ``axil_rst_n`` is low from the start
     - the readies within four ``axil_clk_out`` edges after ``axil_rst_n``
       rises, whatever the order of the two resets (``s_axil_arready`` only
       once a read waits)
   * - ``noc_in_ready``
     - the third ``noc_clk`` edge after ``noc_rst_n`` falls
     - within four ``noc_clk`` edges after it rises
   * - ``noc_out_valid``
     - the fifth ``noc_clk`` edge after ``noc_rst_n`` falls; beats taken
       before ``noc_in_ready`` fell leave until then or are dropped
     -

A transfer that is taken at one of the edges before its ready has fallen is
dropped by the reset. A write whose address and data are taken after the
release is answered and applied.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``dist_valid``, ``dist_data``, ``dist_last``
     - in
     - 1, 64, 1
     - packet beats from the distributor
   * - ``dist_credit``
     - out
     - 1
     - one pulse for each freed receive entry
   * - ``coll_valid``, ``coll_data``, ``coll_last``
     - out
     - 1, 64, 1
     - result beats to the collector
   * - ``coll_credit``
     - in
     - 1
     - one pulse for each freed collector entry
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - eight scan chains

Every engine port is registered inside the engine. The engine's receive buffer
has eight entries, and it starts with eight credits toward the collector.
