Protocol models
===============

Two Murphi models check the engine's hand-shakes at the smallest size at which
requests collide. ``model/murphi/handover.m`` covers the credit links and the
hand-over of bank sets between fill, drain and output, with a core reset that
can strike at any point. ``model/murphi/splat_pipeline.m`` covers the splat
read-modify-write pipeline cycle by cycle. Both are checked exhaustively by
rumur (Debian package ``rumur``).

Running the models
------------------

Run ``make model``, which calls ``scripts/run_models.sh``. The script builds each
verifier with ``cc -std=c11 -O2 -mcx16`` in ``build/models``, runs it, prints
the states explored and the time, and ends with ``N passed, N failed``. It exits
non-zero on any failure. You can set ``MODEL_BUILD_DIR``, ``MODEL_THREADS``
(default 4) and ``MODEL_TIME_LIMIT`` (default 300 s) in the environment.

Besides the two models, the script runs five variants, each of which breaks one
rule below and must end with its counterexample. A variant that passes means
that the model has lost the power to see that fault.

.. list-table::
   :header-rows: 1

   * - check
     - expected result
     - states
     - time
   * - ``handover``
     - no error
     - 41,640
     - under 1 s
   * - ``splat_pipeline``
     - no error
     - 4,823,106
     - 55 s
   * - ``handover_shared_params``
     - output beat carries another tile's number
     - 2,011
     - under 1 s
   * - ``handover_links_survive_reset``
     - distributor credits above the buffer depth
     - 133
     - under 1 s
   * - ``handover_no_discard``
     - unexpected beat at the ingress
     - 88
     - under 1 s
   * - ``splat_compare_one_read``
     - stale word used as the base of an update
     - 10,520
     - under 1 s
   * - ``splat_no_write_stall``
     - bank read and written in one cycle
     - 8,031
     - under 1 s

Times are with four threads. The whole run takes about 90 s.

Credit links and set hand-over
------------------------------

The model holds one engine between the distributor and the collector. The
distributor sends each tile as a packet of a header, a first data beat (beat 9
of the real packet) and a last beat, and spends one credit a beat. Each beat
passes two register stages and enters the engine's receive buffer, and every
entry that the ingress frees returns one credit pulse. The ingress takes the
header, holds the first data beat until control has handed it a clean set,
fills the set and ends the packet. The merge then ends, and control swaps the
two sets: the merged set goes to the drain side and the drained set to the
fill side. Pass 3 sends two result beats (the tile number, then the data) to
the egress while the egress has room, and then clears the set. The result beats
cross a second credit link to the collector, which sends them on the output
stream whenever it likes.

Every step is a separate event that may happen in any order its inputs allow,
so the model covers every delay on the links and every output back-pressure. A
core reset may strike between any two events. It empties the engine, both
buffers, the egress and the link stages, resets both credit counts to the
buffer depth, and makes the distributor discard beats up to the next header.
The sets keep their data until the clear after reset has run, so a tile that
used a set before its clear would be seen.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - design
   * - tiles sent by the source
     - 3
     - 648 a frame
   * - beats per packet, per result
     - 3, 2
     - 9 + samples + 512 + 2,304, 842
   * - receive buffer, collector buffer
     - 2, 2
     - 8, 8
   * - register stages per direction
     - 2
     - spine stage and port register
   * - egress room
     - 2 beats
     - result buffer
   * - core resets
     - up to 2
     - any

The model checks the following properties:

- No set is on the fill and the drain side at once, only the drain side drains
  and only the fill side fills and merges.
- No beat is lost, repeated or reordered: the ingress flags any beat that its
  state does not expect, and the output check takes each tile's beats in order.
- Credits stay between 0 and the buffer depth, and credits, beats on the link,
  buffered beats and credit pulses in flight add up to the depth.
- Neither buffer overflows.
- After a reset, no tile fills a set that still holds another tile's data, no
  propagation uses another tile's luma, no merge reads another tile's samples,
  and every result carries its own tile's number and data.
- No deadlock: every tile whose header was sent finishes or is dropped by a
  reset (a liveness property, checked from every reachable state).

The model leaves out the six-engine round-robin of the collector, the
distributor's input buffers and ``s_axis_dest_ready``, the register and NoC
resets, and the contents of the beats other than their tile and position. The
merge and the three passes are single events.

Splat pipeline
--------------

The model runs the pipeline cycle by cycle with two lanes and two banks of two
words. Depths are 1 and 2 for splats, 0 to 2 for samples, and 3 stands for the
empty depth. Each cycle the lanes may present a pair of splats, one splat or
nothing, with any target. A tile has at most two pairs, then the merge adds up
to two samples in slot 0, once the last splat has been written.

The in-flight table keeps every operation for five cycles after its read, with
its new word from cycle 2 on. An operation that would read in cycle ``w``
compares its word with the operations of cycles ``w - 1`` to ``w - 3``. If one
matches, it issues no read and takes the youngest match's new word in cycle
``w + 2``. Otherwise it reads, or stalls for a cycle if its bank is written in
``w``. Lane 1 waits while lane 0 is pending on the same bank for another word,
and a pair leaves the lanes only when both splats have issued.

The model checks the following properties:

- The base word of every update (read or forwarded) equals the word that the
  operations before it in issue order leave. This catches a stale read and a
  lost update at the cycle where it happens.
- No bank is read and written in one cycle, and no bank takes two operations in
  one cycle.
- At the end of the tile, every entry holds the lowest splat depth sent to it,
  or the last sample written to it.
- A request issues at most two cycles after it is presented, so the pipeline
  cannot deadlock.

The model leaves out confidence, the input queue, the lane pipelines and
propagation. It does not reach three operations on one word within four
cycles, which needs three pairs, so the choice of the youngest of several
matches is not checked. A model with three pairs had not finished after five
minutes. The engine is built with ``LANES`` = 1, which is the subset of these
runs in which lane 1 stays idle.

Rules for the specification
---------------------------

The models pass only with the following rules, which the specification must
state.

#. The tile number, range shift and confidences that the drain of a tile uses
   are kept with its bank set, loaded when the ingress starts the fill of that
   set. The next tile's header is taken while the previous tile still waits for
   the drain side, so one header register is not enough.
#. The ingress takes header beats 0 to 8 at once and waits at beat 9, whatever
   that beat carries. It is a sample beat, or the first luma beat when the
   sample count is 0.
#. Control swaps the sets in one cycle: the merged set goes to the drain side
   while the drained and cleared set goes to the fill side. The fill side never
   holds two sets, so the sample memory is free when the next tile's first
   sample is written.
#. Luma memory ``s`` goes with bank set ``s``.
#. After a core reset, both sets belong to the clear until it ends. Then set 0
   goes to the fill side and the drain side holds no set.
#. No beat and no credit pulse crosses a core reset. The link stages in the
   spine and the engine's port registers are reset by ``core_rst_n`` in both
   directions, in the same cycles as the sender's credit count returns to the
   buffer depth and the receive buffer empties.
#. After a core reset inside a packet, the distributor discards beats up to and
   not including the next header. After a reset between packets it discards
   nothing.
#. An operation compares its word with the operations of the two read cycles
   before its own, or it reads a word that is still being changed. The compare
   with the third cycle before is only there to save a stall: without it, the
   operation stalls on the bank that is being written and reads the new word a
   cycle later. The model passes in that form too (4,709,625 states).
#. An operation that matches issues no read and does not stall, even when its
   bank is written in that cycle for another word.
#. Every new word is kept for forwarding until two cycles after its write,
   because the operation that read three cycles later takes it in its cycle 2.
#. Lane 1 also waits in the cycle in which lane 0 issues to the same bank for
   another word.
#. Merge samples issue one a cycle in slot 0 and are never joined, because the
   lower-depth rule for joined splats would be wrong for two overwrites.

Test cases from the counterexamples
-----------------------------------

Each counterexample below is given as a sequence for the testbench. In the splat
cases, cycle ``n`` is the cycle in which a splat would read its bank. Pixels are
in tile store coordinates. Pixels (2, 0) and (3, 0) share word 0 of bank 1, and
pixel (2, 1) is in word 4 of the same bank. All depths are 1 on an empty tile.

Splat, read of a word still in flight (``splat_compare_one_read``)

.. list-table::
   :header-rows: 1

   * - cycle
     - lane 0
     - lane 1
     - expected
   * - 0
     - splat (3, 0)
     - splat (2, 0)
     - joined, reads word 0
   * - 1
     - splat (2, 1)
     - splat (2, 0)
     - lane 0 reads word 4, lane 1 waits
   * - 2
     -
     - (held)
     - matches cycle 0, no read
   * - 4
     -
     -
     - lane 1 takes the new word of cycle 0

At the end, (2, 0), (3, 0) and (2, 1) hold depth 1. If the compare covers only
the previous cycle, lane 1 reads the empty word in cycle 2 and writes (3, 0)
back to empty in cycle 5.

Splat, read of a bank that is being written (``splat_no_write_stall``)

.. list-table::
   :header-rows: 1

   * - cycle
     - lane 0
     - lane 1
     - expected
   * - 0
     - splat (3, 0)
     - splat (2, 0)
     - joined, reads word 0
   * - 2
     - splat (2, 0)
     - splat (2, 1)
     - lane 0 matches cycle 0, no read, lane 1 waits
   * - 3
     -
     - (held)
     - bank 1 is written by cycle 0, lane 1 stalls
   * - 4
     -
     - (held)
     - lane 1 reads word 4

The bank is never read and written in one cycle, and lane 1 has waited two
cycles, the longest wait that the model found. At the end, (2, 0), (3, 0) and
(2, 1) hold depth 1.

Hand-over, drain parameters (``handover_shared_params``)

Send two tiles A and B to one engine back to back, with different tile numbers
and range shifts. The header of B is taken before pass 3 of A starts. Check
that beat 0 of A's result packet carries A's number and that A is filtered with
A's range shift.

Credit link across a core reset (``handover_links_survive_reset``)

After the clear has ended, let the distributor send the header of a tile to
engine 0, and assert ``core_rst_n`` for four cycles while that beat is in the
spine stage. Check that the beat never reaches the engine, that the
distributor's credit count for engine 0 never exceeds 8, and that the next
header sent after the reset is the first beat that the engine takes.

Discard after a core reset (``handover_no_discard``)

Let the source send the header and the first data beat of a tile to engine 0,
assert ``core_rst_n`` for four cycles, and let the source go on with the rest
of that tile and the next tile. Check that the engine takes nothing before the
next tile's header and that the next tile's result is complete and in order.
