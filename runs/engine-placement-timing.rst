Engine timing at placement
==========================

The engine at one lane was placed with 101 ps of negative setup slack at the
slow corner. Two causes stood behind the worst paths. In propagation, the
window took its bank word, its luma segment and its line buffer rows through
multiplexers selected by ``tag3_word_q`` and ``tag3_row_q``, so three select
registers fanned out to about 300 pins through a long buffer chain. The stock
flow also repairs only slew and capacitance before the clock tree, so no path
of the placed engine had been repaired for setup, and the splat's read word
(``g_bank[*].captured``) reached the compare in ``g_slot[*].age1_word`` over
unrepaired wires.

Timing below is with ideal clocks and wires estimated from the placement, at
the slow corner, as ``make place-engine`` writes it in
``build/dpe_engine/placed_summary.txt``.

Fixes
-----

Propagation now decodes the window selects one cycle early, from
``tag2_word_q`` and ``tag2_row_q``. Each 16-bit slice of the bank word has its
own one-hot copy (``bank_pick_q``), each luma row has one (``luma_pick_q``),
and each 16-bit slice of the line rows has its own copy of the row parity
(``line_swap_q``). That adds 60 flip-flops. The function is unchanged, and
the window registers load the same values in the same cycles.

The engine's flow runs setup and hold repair after detailed placement, in the
hook ``flow/dpe_engine/repair_timing.tcl``, and legalizes again. Hold repair
takes no margin, because with ideal clocks it sees only registers next to an
SRAM pin, and the early SRAM clock branch covers those after the tree.

The repair of place-4 broke the floorplan check, although every chain still
ran from ``scan_in`` to ``scan_out`` with an even number of inversions on each
hop. Setup repair had put inverter pairs on nearly 300 chain hops, mostly to
move an ``SI`` load off a critical net, and the check follows a chain through
buffers only::

    FAIL scan_chains: lengths 0 0 155 82 0 0 0 0 {chain 0 broken after 0 elements (0 successors)} ...
    FAIL scan_cover: 237 of 14512 scan flops on a chain, 0 synchronizer first stages left plain

The hook therefore bars ``INV*`` and ``CKINV*`` from the repair (barring
``INV*`` alone left clock inverters in the pairs). Existing inverters keep
their size. This cost 17 ps of setup slack against place-4.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - repair after placement
     - setup slack (ps)
     - TNS (ps)
     - hold slack (ps)
     - instances
     - floorplan check
   * - place-1
     - first, 62,328 cells
     - none
     - -101
     - -6,411
     - -3
     - 81,788
     - 11 passed
   * - place-3
     - first
     - setup
     - +6
     - 0
     - -2
     - 80,361
     - not run
   * - place-4
     - window selects decoded early, 63,931 cells
     - setup and hold
     - +10
     - 0
     - +3
     - 82,185
     - 9 passed, 2 failed
   * - place-5
     - window selects decoded early
     - setup and hold, no inverters
     - -7
     - -26
     - +3
     - 81,701
     - 11 passed

In place-5, setup repair removed 3,115 buffers, added 1,754 and resized
17,252 cells, and hold repair added 46 buffers::

    [INFO RSZ-0059] Removed 3115 buffers.
    [INFO RSZ-0040] Inserted 1754 buffers.
    [INFO RSZ-0051] Resized 17252 instances: 2340 up, 0 up match, 2457 down, 12455 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 46 hold buffers.

The SLVT share of the placed standard cells rose from 8.6% to 10.9%.
Synthesis of the new netlist gave 63,931 cells and 14,512 flip-flops, and its
layout estimate missed the clock by 68 ps on a normalize-divide step of the
propagation filter, against 7 ps before. That estimate moves with every
netlist, and placement did not confirm it.

Paths
-----

.. list-table::
   :header-rows: 1

   * - start
     - end
     - place-1 (ps)
     - place-5 (ps)
   * - ``u_propagate.tag3_word_q[*]``
     - ``u_propagate.column_new_q[*][*]``
     - -101
     - no path
   * - ``u_splat.g_bank[*].captured[*]``
     - ``u_splat.g_slot[*].age1_word[*]``
     - -87
     - +36
   * - ``g_divide[*].weight_sum_q[*]``
     - ``g_divide[*].remainder_q[*]``
     - -59
     - 0
   * - ``scan_in[*]``
     - ``u_propagate.g_bank[*].data_q[*]``
     - -57
     - +45
   * - ``u_filter.product_carry_q[*][*]``
     - ``u_filter.numerator_q[*]``
     - -49
     - -6
   * - ``u_filter.range_q[*]``
     - ``u_filter.weight_q[*]``
     - -39
     - -7

The worst endpoints of place-5 are all in the propagation filter and the
lane's ray steps::

    u_propagate.g_filter[0].u_filter.range_q[21]          -> u_filter.weight_q[109]          -6.75
    u_propagate.g_filter[0].u_filter.depth_2_q[65]        -> u_filter.product_sum_q[4][21]   -6.33
    u_propagate.g_filter[0].u_filter.product_carry_q[6][17] -> u_filter.numerator_q[40]      -6.15
    u_ingress.dvy[0]                                      -> g_lane[0].u_lane.ray_y_q[30]    -5.01

Checks
------

The engine bench passed all 13 items, with 11,774 tile cycles. The
propagation unit test passed 8 of 8 cases at both lane counts, and the engine
smoke test passed at both lane counts. Equivalence of the place-5 netlist with
the RTL was proved by ``make equiv-engine``. The floorplan check passed all 11
checks on place-5.

The clock tree, the repair after it and routing were not run, so these slacks
are still before the tree. ``make early-engine`` was not run again. The
filter's stage 2 to stage 4 paths are the next to watch, because at most 7 ps
separates them from the period there. A shorter filter stage would change the
write-back lag that the specification fixes, so they were left to repair.
