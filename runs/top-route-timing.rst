Top scan order and clock gates after the tree
=============================================

These runs took the top of route-6 (``top-route.rst``) through ``make
final-top`` again on the same netlist, placement settings and engine views.
Only the clock tree step changed. Timing is at the slow corner for setup and
at the fast corner for hold, from extracted wires.

Scan order along the tree
-------------------------

In route-6 the chains were stitched by location before the tree existed, so
most hops ran between flops on different leaf buffers. Once scan_en is
released, each such hop is timed for hold with the skew between the two
branches plus 5% of the part of the tree that they do not share. That took
the most hold buffers of the top.

The tree step now orders every chain again after the tree is built
(``flow/dpe_top/scan_restitch.tcl``, sourced from ``cts_post.tcl`` before the
repair). It walks each clock tree depth first from the port, listing the flops
of a net before its branches, and taking the branches in nearest-neighbour
order. Every chain keeps its own flops, its hardened blocks and its two ports,
and is walked in that tree order in the direction that keeps its end wires
shorter. The script rewrites ``scan_chains.tsv`` in the results folder, so the
shift simulation of the routed netlist reads the new order. Tried on the tree
of route-6, it put 25,586 of 27,591 hops between flops of one leaf net. The
tree step of route-8 reports::

    Scan restitch: 27601 flops found on the clock trees
    Scan restitch: 26875 scan inputs moved

Clock gate copies
-----------------

Each of the 141 clock gates drives 65 to 576 registers. The tree builder
hangs such a gate on an early tap and pads the subtree below it, so the gate
was clocked about 300 ps before its registers and the enable path lost that
time. ``cts_pre.tcl`` now copies each gate once for every 32 of its
registers before the tree is built, and places the gate and each copy at the
centre of its group. This added 756 gates. The copies share the enable,
scan enable and clock inputs of their gate.

Results
-------

route-7 has the new scan order only, and route-8 has the scan order and the
gate copies.

.. list-table::
   :header-rows: 1

   * - quantity
     - route-6
     - route-7
     - route-8
   * - setup WNS, TNS (ps)
     - -98.9, -439
     - -97.5, -1,235
     - -46.0, -110
   * - hold WNS, TNS (ps)
     - -28.3, -1,110
     - -12.7, -29
     - +11.7, 0
   * - worst clock gate enable (ps)
     - -98.9
     - -97.5
     - -46.0
   * - hold buffers after the tree, at global route
     - 10,066, 13,293
     - 5,020, 6,366
     - 3,743, 8,364
   * - hold buffers, area, share of cell area
     - 23,392, 1,880 um2, 10.3%
     - 11,386, 981 um2, 5.7%
     - 12,107, 1,003 um2, 5.6%
   * - hold buffers that end on SI, on D
     - 15,372, 6,991
     - 46, 9,791
     - 60, 10,650
   * - standard cells, cell area (um2)
     - 110,367, 18,218
     - 98,673, 17,347
     - 101,859, 17,812
   * - clock tree cells
     - 2,332
     - 2,332
     - 3,537
   * - overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0

A hold buffer is counted by the pin that its string of buffers ends on. Where a
string ends on a net with several loads, the last load counts. With this rule
route-6 has 15,372 buffers on SI, against the 13,513 of ``top-route.rst``.

The new scan order alone halved the hold buffers and left setup where it
was. In route-7 the same four gate enables miss, and the arrive gates of
engines 0 and 3 now miss by 88 and 94 ps, which raised the setup TNS.

In route-8 the copied gates shortened the tree. The mean arrival of the top
registers fell from 589.7 to 559.4 ps at the slow corner and from 391.0 to
373.5 ps at the fast one, and the three NoC stages now arrive at 449 to 450 ps
(slow), 77 ps earlier. Hold is met everywhere. The hold buffers left are on
functional paths, mostly into ``u_setup.active_q`` (5,930), NoC stage 1
(2,280) and the link stages' ``coll_data_out`` (1,857).

Open points
-----------

Two enable paths of the collector still miss setup in route-8::

    -46.0 u_link3.coll_valid_out -> u_collector.engine[3].u_arrive_gate.u_icg/ENA
    -36.0 u_link0.coll_valid_out -> u_collector.engine[0].u_arrive_gate.u_icg/ENA

The enable crosses from the link stage beside the engine to the collector in
the middle of the spine, through about 440 ps of buffered wire. The tree
builder still clocks the gate early (327 ps at the slow corner, against 559 ps
for the registers) and puts five BUFx4f levels below it, even for 32 loads. To
close these paths, the gate must be clocked from a later tap with the padding
below it removed, or the enable must be registered next to the collector.

route-9 tried the first of these on top of route-8. After the tree, it moved
the buffer that the builder puts right below each gate in front of the gate's
clock pin (897 buffers, one for each gate, because the nets below that buffer
branch). It was worse in every figure and is not kept in the flow. The skid
gate copies missed by up to 94 ps, and 15,611 hold buffers took 7.2% of the
cell area:

.. list-table::
   :header-rows: 1

   * - quantity
     - route-8
     - route-9
   * - setup WNS, TNS (ps)
     - -46.0, -110
     - -94.1, -1,072
   * - hold WNS (ps)
     - +11.7
     - +10.7
   * - hold buffers, share of cell area
     - 12,107, 5.6%
     - 15,611, 7.2%

The copies add 1,205 clock tree cells, most of them padding below the gates.
The sign-off command was not run on these layouts.

Checks of route-8
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl`` on ``final.def``
     - 10 passed, chains of 3,260 (3,261) and 784 elements
   * - ``scan_shift_sim.py dpe_top --netlist build/dpe_top/final.v``
     - 20 passed, 0 failed
   * - ``make place-top floorplan-top slack-top``
     - passed, with the placed setup slack of -139.7 ps listed as pending
   * - ``make equiv-top`` on ``final.v``
     - no answer within the 600 s budget

The equivalence check pairs no register with the 756 gate copies (758
registers without a partner). Told to accept copies of clock gates, it still
ran out of its budget without a difference. The routed top of route-8 is
therefore not proved equal to the RTL. The routed netlist of route-7, with the
new scan order and no copies, was proved equal in about a minute.

Outcome
-------

The flow keeps the scan order along the tree (route-7) and does not keep the
gate copies, because the routed top with them could not be proved equal to
the RTL. The collector's gate enables are left to a register stage on the
enable next to the collector, which is an RTL change.
