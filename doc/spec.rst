Muhabura-DPE specification
==========================

Muhabura-DPE is the head-motion depth propagator of the headset SoC. Once per
display frame it carries the last dense depth map of both eyes to the current
head pose and refills the holes that the motion opens. It is built in ASAP7 at
1.35 GHz as two levels: the engine ``dpe_engine``, hardened once and placed six
times, and the top ``dpe_top``, which holds the registers, the setup unit, the
distributor, the collector, the ISP-to-compositor NoC link and the clock and
reset unit.

Ports and registers are given in the interface description (doc/interface.rst).
This document gives the arithmetic, the formats, the schedules and the
behaviour behind them. A figure that verification needs is stated here once.

Frame and tiles
---------------

A frame is a pair of 1024 x 1024 depth images, one for each eye. It is cut into
tiles of 64 x 64 target pixels, of which the inner 58 x 58 are kept, so each eye
has 18 x 18 tiles and a frame has 648. A frame may have fewer tiles, because
headers are ordered by frame and not counted.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - tile ``(tx, ty)`` of eye ``e``, number
     - ``n = 324 e + 18 ty + tx``
   * - tile store origin in the target image, ``(ox, oy)``
     - ``(58 tx - 3, 58 ty - 3)``
   * - kept pixels, tile store coordinates
     - ``3 <= x <= 60`` and ``3 <= y <= 60``
   * - source window origin in the source image, ``(u0, v0)``
     - ``(58 tx - 19, 58 ty - 19)``
   * - source window size
     - 96 x 96 pixels, 16 pixels of motion margin beyond the tile store

The source sends every window pixel, with depth 0 for pixels outside the image
or without depth. Kept pixels past the image edge (the last row and column of
tiles) are computed and sent like the others; the consumer discards them.

The engine is built with ``LANES`` = 1, the value whose synthesized size
(about 62,000 cells) comes nearest the plan's estimate of 47,000. Its tile
interval is 11,775 cycles, so a frame pair takes about 0.94 ms. The top is
about 54,000 cells at synthesis against the plan's 28,000, most of it the
distributor's input buffers (six of ten 259-bit beats).

Six engines share the 648 tiles. The source chooses the engine of each tile with
``s_axis_tdest``, normally 108 tiles each.

Number formats
--------------

All arithmetic is on two's complement integers. ``Qm.f`` names a signed value
with ``f`` fractional bits. ``>>`` is an arithmetic shift right, which rounds
toward minus infinity. Products are formed at full width before a shift.
Where a result is stored in fewer bits than it has, the low bits are kept
(the value wraps), as stated for each quantity.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - bits
   * - rotation ``R[i][j]``
     - Q2.30
     - 32
   * - translation ``t[i]``, in depth units
     - Q16.16
     - 32
   * - focal lengths ``fx``, ``fy`` and principal point ``cx``, ``cy``, in pixels
     - Q16.16
     - 32
   * - reciprocal focal lengths ``ifx = 1/fx``, ``ify = 1/fy``
     - unsigned Q0.32
     - 32
   * - depth ``d``, source and target
     - unsigned integer, 0 means no depth
     - 16
   * - confidence
     - unsigned integer
     - 16
   * - luma
     - unsigned integer
     - 8
   * - ray ``a`` and its increments ``du``, ``dv``
     - Q16.16, wrapping
     - 32
   * - translation term ``tt``
     - Q32.16
     - 48

Setup arithmetic
----------------

The setup unit holds the active pose and intrinsics. When a frame starts (see
Pose commit), it loads them from the pending copy in the registers if a commit
is pending, and computes the frame matrix ``M`` (the rotation expressed in
pixels, ``K R K^-1``) and the frame translation ``T`` (``K t``). Every
intermediate value below is a 64-bit signed result of the stated expression,
and ``M`` keeps the low 32 bits of each element.

For each row ``i`` of ``R``::

    W[i][0] = (R[i][0] * ifx) >> 32
    W[i][1] = (R[i][1] * ify) >> 32
    W[i][2] = R[i][2] - ((W[i][0] * cx) >> 16) - ((W[i][1] * cy) >> 16)

and for each column ``j``::

    M[0][j] = (fx * W[0][j] + cx * W[2][j]) >> 30
    M[1][j] = (fy * W[1][j] + cy * W[2][j]) >> 30
    M[2][j] = W[2][j] >> 14

    T[0] = (fx * t[0] + cx * t[2]) >> 16
    T[1] = (fy * t[1] + cy * t[2]) >> 16
    T[2] = t[2]

``ifx`` is unsigned and the other factors are signed. ``W`` keeps its 64-bit
value through the next two lines. ``T`` is kept to 48 bits.

For each tile, with ``(u0, v0)`` and ``(ox, oy)`` from the table above, the
setup unit forms the ray of the first window pixel and the increments of the
ray along a window row and a window column, all with the tile store origin
folded in, so that the lanes produce tile store coordinates directly::

    a[k]   = M[k][0] * u0 + M[k][1] * v0 + M[k][2]        (k = 0, 1, 2; low 32 bits)
    A0x = a[0] - ox * a[2]     A0y = a[1] - oy * a[2]     A0z = a[2]
    DUx = M[0][0] - ox * M[2][0]    DUy = M[1][0] - oy * M[2][0]    DUz = M[2][0]
    DVx = M[0][1] - ox * M[2][1]    DVy = M[1][1] - oy * M[2][1]    DVz = M[2][1]
    TTx = T[0] - ox * T[2]     TTy = T[1] - oy * T[2]     TTz = T[2]

The ray and increment values keep their low 32 bits and ``TT`` its low 48 bits.
Any multiply order gives the same bits, because only the low bits are kept.

The setup unit has about 1,100 core cycles for each header, so it uses one
pipelined multiplier in sequence.

Lane arithmetic
---------------

Window pixel ``(i, j)`` (column ``i``, row ``j``, both 0 to 95) with depth
``d`` has the ray ``a = A0 + i DU + j DV``, computed on 32 bits that wrap. A
lane adds the increments instead of multiplying, which gives the same bits.
Then, on 50 bits::

    X = d * ax + TTx
    Y = d * ay + TTy
    Z = d * az + TTz

The pixel is splatted when ``d != 0``, ``Z > 0``, ``0 <= 2X + Z < 128 Z`` and
``0 <= 2Y + Z < 128 Z``. Its target is

``x = floor((2X + Z) / (2Z))``, ``y = floor((2Y + Z) / (2Z))``, both 0 to 63,

which is ``X / Z`` rounded half up. The perspective divide is therefore a
restoring division with six quotient bits, pipelined one bit a stage. The
splat depth is ``z = min(max(Z >> 16, 1), 65534)``.

Each lane takes one window pixel a cycle. With ``LANES`` = 2, lane 0 takes the
even columns and lane 1 the odd ones, and both step by ``2 DU``. With
``LANES`` = 1, the lane takes every pixel in raster order.

Tile store
----------

The tile store holds the 64 x 64 entries of a tile in a bank set of eight
``fakeram_256x64`` banks. An entry is 32 bits: depth in bits 15:0 and
confidence in bits 31:16. A word holds two entries, entry 0 in bits 31:0.

.. list-table::
   :header-rows: 1

   * - pixel ``(x, y)``
     - bit field
   * - bank
     - ``x[3:1]``
   * - word address in the bank
     - ``{y[5:0], x[5:4]}``
   * - entry in the word
     - ``x[0]``

The 32 words of a row therefore lie in banks 0 to 7 in turn. The empty entry
is depth 65535 with confidence 0. Two sets alternate: while one holds tile
``k`` for propagation, the other takes the splat and merge of tile ``k + 1``.

After every core reset, the engine writes the empty value to all 256 words of
both sets, all sixteen banks at once, which takes 256 cycles. No splat or
propagation starts before it ends. The third pass of propagation clears its
set again for the next tile.

Splat read-modify-write
-----------------------

A splat keeps the lower of the stored depth and its own depth. The banks are
single-port and have no write mask, so a splat reads the word, compares, and
writes the whole word back.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - the read, set up by arbitration in the cycle before, is presented to
       the bank from flip-flops
   * - 1
     - the bank returns the word, which is registered at the end of the cycle
   * - 2
     - in-flight address compare, 16-bit depth compares and write-data select;
       the new word is registered
   * - 3
     - the new word is written to the bank

Each pipeline stage has two slots. Slot 0 carries lane 0's splat, a joined
pair or a merge sample, and slot 1 carries lane 1's splat alone, always to
another bank than slot 0. When both lanes target one word in a cycle, they
join into one operation in slot 0 with two compares. When they target one
entry, the lower depth is applied, which gives the same result as any order.
A splat replaces the stored depth only when it is strictly lower, so on a tie
the stored entry and its confidence stay.

Arbitration runs in the cycle before cycle 0, so that the banks' inputs come
straight from flip-flops. An operation that would read in cycle ``w`` compares
its word ``{y, x[5:1]}`` with every operation of both slots that read, or
would have read, in cycles ``w - 1``, ``w - 2`` and ``w - 3``:

- If one matches, the operation issues no read and does not stall, even when
  its bank is being written for another word. In cycle ``w + 2`` it takes the
  new word of the youngest match in place of read data. Each new word is kept
  until two cycles after its write for this. The compares with ``w - 1`` and
  ``w - 2`` are needed for a correct result. The compare with ``w - 3`` only
  saves a stall: without it the operation would wait a cycle for the bank and
  then read the new word.
- If none matches, it reads its bank in cycle ``w``. If that bank is written
  in cycle ``w`` (by the operation that read in ``w - 3``), the operation
  stalls for a cycle instead.

Lane 1 also waits while lane 0 is still pending on the same bank for a
different word, and in the cycle in which lane 0 issues to that bank. It may issue while lane 0 waits for a bank that is being
written. A pair leaves the input queue only when both of its splats have
issued, so the lanes stay in step. The order of splats does not change the
result, because each one is a minimum. Merge samples issue one a cycle in
slot 0 and are never joined.

Merge
-----

After the last splat of a tile has been written, the engine reads the tile's
time-of-flight samples in the order received and writes each one through the
splat pipeline as an overwrite: the entry at ``(x, y)`` becomes the sample's
depth with the sample confidence of the tile's settings. A later sample on one
pixel replaces an earlier one, and a sample always replaces a splatted depth.
A sample with depth 0 is written too, as depth 0 with the sample confidence.
A tile has 0 to 64 samples.

Splatted entries get the splat confidence of the tile's settings.

Propagation
-----------

Three passes of a 3 x 3 confidence-weighted joint bilateral filter, guided by
luma, run over the set. Pass ``p`` (1 to 3) computes the pixels with
``p <= x <= 63 - p`` and ``p <= y <= 63 - p`` from the values that the
previous pass left. Pixels outside that square keep their values.

For a pixel ``c`` with luma ``Lc`` and its eight neighbours and itself ``q``,
with depth ``dq``, confidence ``cq`` and luma ``Lq``::

    r  = max(0, 16 - (|Lc - Lq| >> range_shift))       range weight, 0 to 16
    s  = 4 at the centre, 2 at the four sides, 1 at the four corners
    wq = cq * r * s                                    24 bits
    W  = sum of wq                                     28 bits
    N  = sum of wq * dq                                44 bits

If ``W = 0`` the result is the empty entry. Otherwise the depth is
``floor((2N + W) / (2W))``, which lies between the least and greatest depth of
the window, and the confidence is ``W >> 8``. The normalize divide is a
restoring division with 16 quotient bits, pipelined.

A pass reads rows ``p - 1`` to ``64 - p`` of the set in order, one word of two
pixels a cycle, the words of a row in address order: words 0 to 31 in passes
1 and 2 and words 1 to 30 in pass 3. That is 64 rows of 32 words, 62 of 32 and
60 of 30 words, 5,832 reads in all. Two line buffers
(``fakeregfile_64x64``, two-port) keep the pass's input values of the two rows
above the row being read, so that results can be written back in place. The
luma of the rows around the centre row is read from the tile's luma memory,
one 16-pixel word for each row every eight cycles.

Each datapath takes pixels ``2w - 1`` and ``2w`` of a row, so a result needs
only words ``w - 1`` and ``w`` of the three rows around it. Passes 1 and 2
write each computed word back to its own place, 27 cycles after the read of
the word that completes it (28 at ``LANES`` = 1). The read in that cycle is
three banks further on (six at ``LANES`` = 1), so the two never meet in one
bank. Pass 2 follows pass 1 without a gap, because it reads nothing that
pass 1 is still writing. Pass 3 waits 27 cycles after the last read of pass 2,
until its last write has landed.

Pass 3 writes the empty entry back to each word one cycle after reading it.
Its reads can stop for the egress, so a fixed lag to the filter result would
not keep its writes out of the bank being read; the write one cycle later
always goes to the previous word, which is in another bank. The words that
pass 3 does not read (rows 0, 1, 62 and 63, and words 0 and 31 of the other
rows) are cleared after it, eight banks at a time, in 76 cycles.

Pass 3 sends the depths of the kept 58 x 58 pixels to the egress in raster
order. Confidence is not sent.

Each propagation datapath filters one pixel a cycle. There are ``LANES`` of
them; with one, a word takes two cycles.

Engine packets
--------------

The distributor sends each tile to its engine as one packet of 64-bit beats on
``dist_data``, with ``dist_last`` on the last beat. Values are little-endian:
the first field is in the low bits.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - tile number (15:0), sample count 0 to 64 (22:16), range shift (25:23),
       splat confidence (47:32), sample confidence (63:48)
   * - 1
     - ``A0x`` (31:0), ``A0y`` (63:32)
   * - 2
     - ``A0z`` (31:0), ``DUx`` (63:32)
   * - 3
     - ``DUy`` (31:0), ``DUz`` (63:32)
   * - 4
     - ``DVx`` (31:0), ``DVy`` (63:32)
   * - 5
     - ``DVz`` (31:0), zero (63:32)
   * - 6, 7, 8
     - ``TTx``, ``TTy``, ``TTz``, sign-extended to 64 bits
   * - 9 on
     - samples, two a beat (32 bits each), ``ceil(count / 2)`` beats
   * - then 512
     - luma, 8 pixels a beat, raster order of the 64 x 64 tile
   * - then 2,304
     - source depth, 4 pixels a beat, raster order of the 96 x 96 window

A sample is x (5:0), y (11:6), depth (27:12) and zero (31:28). In the last
sample beat of an odd count the upper half is zero.

The engine answers with a packet on ``coll_data``: beat 0 holds the tile
number (15:0, upper bits zero), then 841 beats carry the 3,364 kept depths,
four a beat in raster order, with ``coll_last`` on the last.

Credit links
------------

Both links are credit based. The sender holds a credit count, starts from the
receiver's buffer depth after reset, spends one credit a beat, and never sends
without one. The receiver pulses its credit wire for one cycle for each entry
that it frees. Each engine has an 8-entry receive buffer, and the collector an
8-entry buffer for each engine. The distributor's links pass through one
register stage in the spine beside each engine's pins. The collector's links
pass through that stage and an arrival register at the collector, so that no
hop across the spine carries logic. A credit returns six to seven cycles after
its beat was sent, so a link with eight credits runs at about 0.75 beats a
cycle (842 result beats in 1,157 cycles when the link is the limit). Pass 3
makes a beat at most every four cycles at ``LANES`` = 1, so the links never
limit the tile interval.

Distributor
-----------

The distributor takes beats from ``s_axis`` and routes each to the engine that
``s_axis_tdest`` names. Each engine has its own 10-beat input buffer.
``s_axis_dest_ready[e]`` is 1 while the buffer of engine ``e`` has room for
eight more beats after the beats already accepted. ``s_axis_tready`` is 1
while no buffer lacks room for the next beat, so a source that keeps the
dest_ready rule never sees it fall.

For each header, the distributor asks the setup unit for the tile's
parameters, builds beats 0 to 8 of the engine packet, then converts the tile's
256-bit beats into four 64-bit beats each (sample beats into
``ceil(count / 2)``). A beat whose ``s_axis_tdest`` is 6 or 7 is accepted and
discarded, and sets the ``BAD_DEST`` status bit.

The distributor starts the engines' first tiles of a frame about 1,100 cycles
apart, so that their third passes, and their output bursts, fall at different
times. It holds ``s_axis_dest_ready[e]`` low until ``1,100 e`` cycles after
the frame's first header, for each engine ``e``, the header's own included,
that is between packets (no tile of it partly received) when that header is
accepted. An engine that is still receiving a tile of the previous frame
keeps the place that it has.

The frame of a header is fixed by the order of the input stream: a header
belongs to the frame of the last first-of-frame header accepted before it,
whichever engine buffer it then waits in. The setup unit keeps the matrices of
two frames, so a tile of the previous frame that reaches it after the next
frame has started still uses its own pose.

Collector
---------

The collector takes one result beat at a time from the six engines'
buffers, round-robin. It joins two beats of one engine into one 128-bit output
beat, eight pixels with the first in bits 15:0, and puts that tile's number on
``m_axis_tuser``. A tile's 421st beat holds its last four pixels in bits 63:0,
with zero above, and has ``m_axis_tlast`` set. Beats of one tile stay in
order; the order of beats of different tiles is free.

Tile schedule
-------------

The tile interval is set by propagation. The next tile's packet, splat and
merge run in the other bank set at the same time.

.. list-table::
   :header-rows: 1

   * - step (``LANES`` = 2)
     - cycles
   * - pass 1, 64 rows of 32 words
     - 2,048
   * - pass 2, 62 rows of 32 words
     - 1,984
   * - pass 3, 60 rows of 30 words
     - 1,800
   * - luma prefetch, and the wait for pass 2 to land before pass 3
     - 33
   * - last clear, border clear and done
     - 78
   * - hand-over between sets
     - 2
   * - total
     - 5,945
   * - next tile: header, parameters, samples, 512 luma beats
     - about 770 on the shared stream
   * - next tile: 9,216 window pixels at two a cycle, then up to 64 samples
     - 4,608 plus stalls, up to 81 for the merge

At ``LANES`` = 2 the margin to the 6,600-cycle target is about 10%. The
packet side needs about 5,100 cycles from the lanes' start to the end of the
window, and bank conflicts in the splat add to that. At ``LANES`` = 1 every
line doubles but the luma load, and the interval is 11,775 cycles against the
13,200 that the architects accept.

Both intervals hold while the mapping from the source window to the tile turns
it by at most 20 degrees and scales it by 0.8 or more. Successive splats then
seldom meet on one bank at different words, and the conflicts cost under about
100 cycles a tile.

Beyond that, the packet side can set the interval. In the worst case every
window pixel lands in one bank, each at a word other than those of the splats
just before it. Each splat then needs two cycles of that bank, its read and
its write, and the lanes cannot share it, so the window takes up to
2 x 9,216 = 18,432 cycles at either ``LANES`` value. With 128 cycles for 64
samples on that bank and the 770 of the packet, no interval exceeds about
19,400 cycles. The longest measured in the engine testbench, with every window
pixel and sample on one bank, are 19,161 cycles at ``LANES`` = 1 and 15,225 at
``LANES`` = 2 (runs/tile-interval-motion.rst).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, functional
     - period, shift
   * - ``core_clk``
     - port ``core_clk``
     - 740.7 ps
     - 5 ns
   * - ``axil_clk``
     - ``core_clk`` divided by two in ``dpe_clk_rst``
     - 1,481.5 ps
     - ``core_clk``, divider bypassed
   * - ``axil_clk_out``
     - ``axil_clk`` forwarded on its port
     - 1,481.5 ps
     -
   * - ``noc_clk``
     - port ``noc_clk``, asynchronous to ``core_clk``
     - 909.1 ps
     - 5 ns

``axil_clk`` belongs to ``core_clk``, so transfers between the registers and
the core are timed paths, not crossings. The AXI4-Lite master is clocked by
``axil_clk_out``. ``noc_clk`` shares no logic with the other clocks.

Each clock domain has its own reset input, active low. Both of its edges pass
through a two-stage synchronizer on the domain's clock (``core_clk`` for the
registers, as below), so every flip-flop behind it uses a synchronous reset.
The synchronizer drives two stages in turn. The first lowers the domain's
registered ready outputs, and also ``m_axis_tvalid``, ``s_axil_bvalid``,
``s_axil_rvalid`` and ``irq``, so that no beat or response leaves at the edge
at which its logic is reset. The second, one cycle later, resets the logic.
No port accepts a
transfer while the logic behind it is in reset, and no reset input reaches an
output except through flip-flops. A reset input must stay low for at least
four cycles of its domain's clock, and ``core_clk`` and ``noc_clk`` must run
during reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - The engines stop and drop every tile in flight, and clear their bank
       sets. The distributor empties its buffers and then discards each
       engine's beats up to that engine's next header. The collector empties
       its buffers, so a tile that was partly sent ends without its last beat.
       The active pose and intrinsics keep their values, because they have no
       reset, and the registers keep theirs. A first header that the reset
       drops before the setup unit takes it starts no frame. The tiles after
       it keep the active pose, and a pending commit waits for the next first
       header.
   * - ``axil_rst_n``
     - The registers, the pending copy and the pending flag return to their
       defaults. The active pose and intrinsics stay, so the tile in flight and
       the rest of the frame finish with them.
   * - ``noc_rst_n``
     - The three NoC stages empty and ``noc_in_ready`` falls. Nothing else is
       touched.

The divider that makes ``axil_clk`` has its own reset, which is asserted only
while ``core_rst_n`` and ``axil_rst_n`` are both low and is synchronized to
``core_clk``. While it is asserted, ``axil_clk`` and ``axil_clk_out`` stay
low. Through either reset alone the divider keeps running, so the registers
stay reachable during a core reset.

The register domain's synchronizer and its two stages run on ``core_clk``, the
clock that ``axil_clk`` is divided from, so that the register file is reset
and its outputs fall while the divider is held, from power-up too. A stage
changes only at a ``core_clk`` edge at which ``axil_clk`` rises, or after
which ``axil_clk`` does not rise at the next edge, so its paths into the
register domain have two ``core_clk`` cycles. After the divider has been held,
the ready stage rises only after the first ``axil_clk`` edge, which clears the
ready registers, and the logic is reset at two more edges before a transfer
can be taken.

An event from the core to the registers (a pose taken, a frame started, a bad
destination) is held for two core cycles, so ``axil_clk`` always samples it.

There are two modes. In ``func`` the clocks run as in the table above. In
``shift``, ``scan_mode`` and ``scan_en`` are 1, the tester drives ``core_clk``
and ``noc_clk`` at 200 MHz, the divider is bypassed so that ``axil_clk`` is
``core_clk``, every clock gate is open and the reset synchronizers are
bypassed. Every flip-flop but the synchronizers' first stages is on a scan
chain, and no chain mixes ``core_clk`` and ``noc_clk``. The engine has eight
chains; the top joins the engines' chains and adds its own. The tester
changes ``scan_en`` 2500 ps after a clock edge, so ``scan_en`` has 2500 ps to
reach every flip-flop, clock gate and engine, and the top's layout is built
against that budget as well as against the functional mode
(constraints/dpe_top.flow.sdc).

Pose commit
-----------

Software writes the pose and intrinsics into shadow registers and writes the
commit bit. The commit copies all shadows into a pending copy in one
``axil_clk`` cycle and sets the pending flag. Shadows written after a commit
therefore never reach the frame in flight or the pending copy.

A frame starts, takes a pending pose and sets frame started when the setup
unit takes its first header, which can be later than the header's acceptance
on ``s_axis``. Should a later header of the frame reach the setup unit first,
the frame starts with that one. With the flag set, the setup unit loads its
active copies from the pending copy in one core cycle and clears the flag. A
commit made after the header's acceptance and before that cycle is therefore
taken by a frame that the stream has already begun. A commit in the same cycle
as the clear wins: the flag stays set and the new pose is taken at the next
frame. A frame never mixes two poses.

The setup unit takes a first header less than 1,000 core cycles after its
acceptance. The header waits in its engine's distributor buffer behind at most
nine beats of the previous tile, whose 144 window pixels the lanes take in at
most about 300 cycles, two for each pixel when every splat meets a bank
conflict. It then waits behind at most one header of each other engine, each
of which takes up to 123 cycles to set up and send (111 for the setup of a
frame's first header).

NoC link
--------

The ISP-to-compositor link crosses the top on ``noc_clk`` through exactly three
register stages on every one of its 520 wires: data, user and valid go east,
ready goes west. Stage 1 registers ``noc_in_valid`` AND the registered ready
that the west port drives, so only beats that were handed over travel east. A
beat taken at the west port in cycle ``c`` leaves the east port in cycle
``c + 3``. The east port has a ready latency: ``noc_out_valid`` is never held,
and the compositor must take every beat that arrives in the cycle in which it
lowers ``noc_out_ready`` and in the five cycles after.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - per engine
     - wrapper
   * - tile store
     - ``fakeram_256x64``
     - 16
     - ``mem_sp_256x64``
   * - luma, ping-pong
     - ``fakeram_256x128``
     - 2
     - ``mem_sp_256x128``
   * - line buffers
     - ``fakeregfile_64x64``
     - 2
     - ``mem_tp_64x64``
   * - samples
     - ``fakeram7_64x28``
     - 1
     - ``mem_sp_64x28``

A single-port macro takes address, write enable and data in one cycle and
gives read data after the next clock edge (218 ps at the slow corner). The
line buffers are two-port with a separate read and write address and no
read-during-write bypass. The project supplies its own models of
``fakeregfile_64x64`` (the kit's model has the wrong ports) and of
``fakeram7_64x28`` (the kit ships none). All SRAM views are typical-only, so
timing through them carries a 10% derate and their figures are estimates.

Luma word ``{y[5:0], x[5:4]}`` of the 256 x 128 memory holds the 16 pixels of
row ``y`` from ``x = 16 x[5:4]``, the first in bits 7:0.

Engine units
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``eng_ingress``
     - link receiver and its credits, packet parser, luma and sample loading,
       window pixels to the lanes in pairs
   * - lanes
     - ``eng_lane`` (``LANES`` copies)
     - ray step, depth multiply, translation, perspective divide, tile test
   * - splat
     - ``eng_splat``
     - input queue, bank arbitration, read-modify-write depth minimum and
       overwrite
   * - tile store
     - ``eng_tile_store``
     - the sixteen banks and the owner of each set
   * - merge
     - ``eng_merge``
     - sample memory, samples into the splat pipeline as overwrites
   * - propagation
     - ``eng_propagate``
     - luma memories, line buffers, three passes, normalize divide, clear
   * - egress
     - ``eng_egress``
     - result buffer, packing four depths a beat, link sender and its credits
   * - control
     - ``eng_ctrl``
     - clear after reset, tile sequencing and set hand-over

The units pass work through small queues whose room is given a cycle ahead,
so no stall travels back through a pipeline in one cycle:

- The lanes take a pair of window pixels from the ingress only while the
  splat queue reports room for every pair that the lanes may hold. The lane
  pipelines then run free, with a valid bit on every stage.
- The propagation sequencer issues pass 3 reads only while the egress buffer
  reports room for every pixel that the pipeline may hold. Writes of passes 1
  and 2 keep their fixed lag.

A bank bundle is, for each of the eight banks of a set, chip enable, write
enable, 8-bit address and 64-bit write data, and the bank's read data back.
The splat and merge drive the fill bundle, propagation drives the drain
bundle and control drives the clear bundle. The tile store connects each set
to the bundle that control names for it.

A set goes round fill, merge, drain and back. Luma memory ``s`` always goes
with bank set ``s``. Control hands a set to the drain side once its merge has
ended and the other set's drain has ended, and the two sets swap sides in one
cycle, so the fill side never holds two sets and the sample memory is free for
the next tile. The tile number, range shift and confidences are kept with
each set from the start of its fill, because the next header can arrive
before the set's third pass. The ingress takes beats 0 to 8 of a packet at
once and waits at beat 9 (the first sample beat, or the first luma beat when
the tile has no samples) until the fill side owns a free set. After a reset,
both sets belong to the clear, and set 0 then goes to the fill side.

No beat or credit crosses a core reset. Every link register and credit count
on both sides, the spine stages included, is reset or emptied by the four or
more cycles of reset, in which no sender drives a beat.

The protocol of the links and the set hand-over, and the splat pipeline cycle
by cycle, are model-checked (doc/protocol_models.rst).

Floorplan
---------

The engine is a 2:1 rectangle sized for 62% utilization, counted as standard
cells, taps and macros over the core. Its ports are on the north edge in its
own frame, the edge that faces the spine at the top. The 21 macros fill a band
along the south edge: ten columns of two ``fakeram_256x64`` banks or one
``fakeram_256x128`` luma memory, in five pairs whose columns face each other
(MY and R0) across a channel of about 12 um that holds the bank logic, because
every macro pin is on one side edge on M4. The line buffers and the sample
memory stand at the east end, next to propagation. Ingress, lanes and the
splat arbiter fill the band along the port edge, and propagation and egress
lie east of them.

The outline was sized at RTL freeze and is fixed since then, so that a netlist
change cannot move it. The synthesized engine held 9,581 um2 of cells and
14,601 um2 of macros. Scan flops add 1,064 um2, and repair, the clock tree and
hold buffers about 8% of the cells, so the cells need 11,497 um2. At 62%, with
0.6% of the core for taps, the core must hold 42,505 um2. A margin of four rows
(1.08 um) all round and a 2:1 die then give a core of 538 rows of 5,420 sites
(292.68 x 145.26 um) and a die of 294.84 x 147.42 um (43,465 um2). The macro
band (five column pairs with their channels and the east memories) fits that
core width.

The top's core is three engines and two 10 um channels wide, 16,751 sites
(904.55 um), and two engines and the spine high, 1,296 rows (349.92 um), which
leaves a spine of 55.08 um. About 810 long wires cross the spine's narrowest
cut on M2, M4 and M6 at about 70% of their tracks before local nets, which
takes 55 um, and the top cells with scan and a 25% allowance for repair fill
well under half of it. With the same four-row margin the die is 906.71 x
352.08 um (319,236 um2).

The top holds two rows of three engines: the south row in R0 and the north row
in MX, so that every engine's ports face the spine between the rows. Plain
channels between engines are 10 um. The spine holds every top cell. The
registers, setup, distributor and collector sit in its middle, the link
register stages beside each engine's pins, and NoC stages 1, 2 and 3 at its
west end, middle and east end. The NoC input is on the west edge and the
output on the east edge, both inside the spine. The streams, AXI4-Lite,
``irq``, ``axil_clk_out``, the clocks, resets and scan ports are on the north
edge above the middle engine, evenly spaced, and reach the spine on M7 over
that engine, where no repeater can stand. The buffer that drives
``axil_clk_out`` stands at the spine's north edge straight below its port, so
that the forwarded clock's only long wire is the run over the engine.

Clock trees
-----------

The core tree at the top is balanced to the engines' clock pins with the
engines' own insertion delay counted. Each engine's timing view gives as that
delay the mean insertion of the engine's port registers, so the top's tree
lines those registers up with the spine's link registers that they talk to.
After routing, each engine's clock pin that is early on the extracted wires
gets a delay buffer sized to its gap.
Inside the engine, the SRAM clock pins
are on a branch of their own about 30 ps ahead of the registers that drive
them, so that the 50 ps of SRAM input hold is met by skew rather than by
buffers. The paths into the SRAMs give up that time in setup, and the read
paths out of them gain it. ``noc_clk`` runs on a balanced
trunk along the spine to the three stage clusters, because a late east cluster
would take the hold margin of the stage-to-stage paths at the fast corner.

Power and layers
----------------

The engine routes signals on M2 to M6. Its grid has rails on M1 and M2 and
straps on M5 and M6, joins the macros' M4 pins from M5, and its supply pins
are its M6 straps. A row that starts at a memory's east side gets an M5 pair
over its first sites, unless a strap of the pattern lies within 1 um, so that
the cells at the row's start are not fed along the rails alone. The vias onto the macros' 96 nm M4 bars have a 72 nm M4
pad, because a pad as tall as the bar is an even multiple of the M4 width,
which the kit's rules forbid. The top routes signals on M2 to M7 and keeps M8 and M9 for
power. Its M8 and M9 straps, 2.0 um wide (the layers' widest) with one of each
rail every 7.5 um, cover the die, reach the engines' M6 pins and the
spine's own grid through M7, and are fed at bumps on M9 at most 45 um apart on
each rail. Each rail's array is offset from the other's by half a pitch, and
a rail whose array ends more than half a pitch from the east or west die edge
gets one more column a quarter pitch in from that edge. Static IR drop at SS is held to 0.4% at the engine and 1.6% at the
top, which add up to the 2% per rail of the requirements. Macro power counts
2.5 mW per 256x64, 4 mW per 256x128, 1.5 mW per 64x64 and 0.8 mW per 64x28
memory.

RTL freeze
----------

The RTL is frozen at commit 0eef462. A later change to rtl/ needs a reason
from a report, a review or a failing test, and its record under runs/ quotes
that reason. runs/rtl-freeze.rst lists the last changes before the freeze
with the report lines that called for them.
