Engine clock tree and routing
=============================

The engine was taken from its synthesized netlist through the clock tree,
global and detailed routing, fill and GDS with ``make final-engine``. Three
runs decided the flow. Timing is at the slow corner for setup and at the fast
corner for hold, from the extracted wires of the routed layout unless a row
says otherwise.

Clock tree buffers
------------------

With the stock cell choice the tree was built from RVT buffers and reached
352 to 368 ps of insertion at the slow corner. The late derate on that long a
tree, less the common path, took about 30 ps from every path between two
branches, and a gated branch whose clock gate drove a larger load added
another 40 ps of skew. The same placement was given four trees, each timed
right after the tree with the SDC read again and before any repair.

.. list-table::
   :header-rows: 1

   * - tree buffers
     - slew aim (ps)
     - insertion (ps)
     - setup WNS (ps)
     - setup TNS (ps)
   * - RVT, stock
     - 70
     - 353 to 368
     - -156
     - -13,440
   * - LVT
     - 70
     - 310 to 323
     - -103
     - -6,973
   * - SLVT
     - 70
     - 243 to 263
     - -48
     - -4,115
   * - SLVT
     - 60
     - 246 to 264
     - -36
     - -3,154

The tree is now built from SLVT buffers, BUFx4f to BUFx24, with a slew aim of
60 ps and a skew bound of 30 ps. Its 680 buffers add under 1% to the SLVT
share of the cells.

SRAM branch
-----------

The first branch script tapped the tree wherever the arrival fitted, and hung
13 of the 21 branches on the net of the root buffer, which spans the die. At
global route that net carried 148 fF, the level below it 96 fF, and a
register next to the splat path was clocked 80 ps late::

    -61.1 u_splat.stage1_depth[36] -> u_splat.stage2_depth[36] (hold, fast)
    -124.0 u_splat.g_slot[1].age1_word[43] -> g_set[1].g_bank[5] wd_in[43] (setup, slow)

The script now leaves the root net out and takes taps within 60 um of the
SRAM clock pin first, then within 120 um. Each branch then gains or loses a
buffer, or moves to an earlier tap, until it is within 5 ps of its target.
In the final run every SRAM led the registers that drive it by 25 to 33 ps
at the fast corner (30 ps asked) when the tree was built, and hold repair
after the tree added 1,438 buffers, against 3,524 with the RVT tree and the
first script. With the extracted wires the leads are 22 to 45 ps at the fast
corner and 45 to 77 ps at the slow one, because the routed register tree came
out later than its estimate.

Global routing
--------------

The first run stopped in global routing with the macro channels overflowed.
The first routes were 93,857 tracks over on 34,213 gcell edges, and after the
congestion iterations 8,477 tracks were still over on 7,531 edges::

    [ERROR GRT-0232] Routing congestion too high.

Nearly all of the overflow lay in the channels of bank pairs 1 and 2, and
the repair at global route doubled it. The platform holds back a quarter of
every layer for the detailed router, and the clock nets carried a
double-spacing rule. The global route step now holds back a tenth of M3 to M6
and a fifth of M2, and the tree is built without the spacing rule. The same
database then routed globally in 10 s with 36 gcell edges over the reduced
capacity and none over the real one.

Macro stacking
--------------

The second run routed with 13 violations left, and the extraction then
refused the layout for its two shorts:

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - count
   * - metal spacing
     - M4
     - 10
   * - end-of-line spacing
     - M4
     - 1
   * - short
     - M4
     - 1
   * - short
     - M6
     - 1

All but the M6 short lay on M4 where two stacked macros abut. A pin at the
top edge of each set 0 bank lay closer than the M4 spacing to
the obstruction of the set 1 bank above it, and the two line buffers stood
0.032 um apart. The floorplan now leaves two rows (0.54 um) between stacked
macros, and the third run routed with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
   * - route-1
     - global route, failed
     - -20.7 after the tree
     - -759
     - +1.3
     - 8,477 tracks
     -
   * - route-2
     - detailed route
     - -14.4 at global route
     - -258
     -
     - 0
     - 13
   * - route-3
     - GDS and views
     - -41.5
     - -5,000
     - +3.5
     - 0
     - 0

Further figures of route-3:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - instances, standard cells (no fill or taps)
     - 81,092
   * - cell area, standard cells
     - 12,069 um2
   * - hold buffers
     - 3,780 (312 um2, 2.6% of the cell area)
   * - clock buffers of the tree, SRAM branch buffers
     - 679, 32
   * - register insertion delay, extracted
     - 191 to 245 ps slow, 120 to 160 ps fast
   * - SRAM lead, extracted
     - 22 to 45 ps fast, 45 to 77 ps slow
   * - SLVT share of the cells
     - 14.4% (11,700 of 81,092)
   * - worst data slew, slow corner
     - 153 ps (limit 160)
   * - setup WNS and TNS at global route
     - -53.2 ps, -8,307 ps

The worst setup paths are the propagation filter's normalize divide and
product sums (``u_filter.g_divide[5].remainder_q``,
``u_filter.product_sum_q``), the same group that missed by 7 ps at
placement::

    -41.53 u_propagate.g_filter[0].u_filter.product_sum_q[5][15]
    -40.78 u_propagate.g_filter[0].u_filter.g_divide[5].remainder_q[23]
    -40.67 u_propagate.g_filter[0].u_filter.g_divide[5].remainder_q[26]

Hold repair at global route added 2,307 buffers to the 1,438 of the tree step,
mostly on shift paths from Q to the next SI, which are timed with ``scan_en``
free from the tree on.

Open points
-----------

Setup is not met. Global route read 12 ps worse than the extracted layout, so
that run went on to detailed routing with the miss known, because the miss
sits in the filter stages and not in the tree. Slew was repaired with a 31%
margin but 153 ps remains on one net, so the 110 ps aim of B0 is not reached
everywhere. The sign-off command was not run on this layout.
