Engine setup timing in the RTL
==============================

The engine of synth-4 missed the clock by 68 ps by the layout estimate of
synthesis, and after routing it missed by 41.5 ps at SS. Four long paths were
written in the RTL in a form that synthesis cannot build fast. Each was
changed and judged at synthesis, and the last netlist was then placed.
Synthesis figures are those of ``make synth-engine THREADS=4``
(``build/dpe_engine/synth/``), where FLOW-040 gives the estimate and
``counts.txt`` the timer's worst slack with ideal clocks and no layout
buffers. Placement figures are from ``make place-engine THREADS=4``
(``build/dpe_engine/placed_summary.txt``), with ideal clocks.

Changes
-------

The filter's divide steps were the estimate's latest path::

    g_divide[7].weight_sum_q[1] -> g_divide[6].remainder_q[8]: slack -68.467

Each restoring step built its 25-bit subtract as a ripple chain and then
selected the old or new remainder with the sign, a select of fanout 17 at the
end of the carry. The steps now do not restore. A negative remainder is kept
and takes the divisor back in the next step, so the sum goes straight into
the register and the add or subtract is picked by a register's sign bit. The
sign of each new remainder equals the fit of the restoring step, so the
quotient is the same. A model of both divides agreed on 200,000 random
operands, zero weight sums included.

With the divide out of the way the estimate moved to the numerator, which
added the sum and carry rows of the hand-written 3:2 trees of stage 3::

    product_carry_q[6][5] -> numerator_q[38]: slack -86.133

One ``*`` per tap in stage 3 missed by as much (``depth_2_q[85] ->
product_q[5][38]``, -64.8 ps), so the products now take three stages. Stage 3
multiplies each weight by the low nine and the high eight bits of 2d + 1,
stage 4 adds the halves of two taps at a time, and stage 5 adds the five pair
sums. The filter's latency goes from 20 to 21 cycles, the pass 3 settle wait
from 25 to 26, and the one-lane tile interval from 11,774 to 11,775 cycles,
against the limit of 13,200.

The splat's room flag was the timer's worst path (-170.6 ps). Its queue count
and the room compare waited for ``head_pop``, which comes out of the hazard
compares and the arbitration. A freed head takes one group from the queue,
or the arriving group when the queue is empty, so the next count and the
room follow from the queue count and the push alone. Both outcomes are now
computed ahead and ``head_free`` selects one. The queue also writes every
arriving group, since a bypassed one lands in a free entry. With this the
estimate met the clock::

    Note: [FLOW-040] 64478 cells, 14599 of them registers, area 23874.7; the clock of 741 ps is met with 3 ps to spare

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - estimate (ps)
     - timer worst (ps)
     - timer TNS (ps)
     - cells
     - flip-flops
   * - synth-4
     - before
     - -68
     - -171
     - -138,592
     - 63,931
     - 14,512
   * - synth-7
     - divide without restoring
     - -86
     - -157
     - -79,925
     - 63,879
     - 14,527
   * - synth-8
     - one product a tap, not kept
     - -65
     - -264
     - -89,104
     - 62,506
     - 14,176
   * - synth-9
     - products over three stages
     - -39
     - -157
     - -137,379
     - 64,356
     - 14,599
   * - synth-10
     - splat count and room for both head outcomes
     - +3
     - -163
     - -25,046
     - 64,457
     - 14,599

The estimate of synth-7 is worse than that of synth-4 although its divide
path is gone, because synthesis relaxes the whole clock while one path
misses by far, and the splat path still did. The timer's worst stays near
-160 ps in every run because its paths carry the long nets that synthesis
leaves to the layout to buffer.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - setup slack (ps)
     - TNS (ps)
     - hold slack (ps)
     - instances
   * - place-5
     - synth-4
     - -7
     - -26
     - +3
     - 81,701
   * - place-11
     - synth-10
     - +28.7
     - 0
     - +3.8
     - 81,449

The five worst setup paths of place-11 all lie in the filter, within 3 ps of
each other::

    depth_2_q[28]           -> product_high_q[1][29]        28.75
    g_divide[14].remainder_q[39] -> g_divide[13].remainder_q[37]  29.15
    depth_2_q[100]          -> product_low_q[6][30]         31.34
    g_divide[14].remainder_q[39] -> g_divide[13].quotient_q[13]   31.38
    product_high_q[6][13]   -> pair_sum_q[3][39]            31.61

Function
--------

The propagation unit test (``tests/unit/run_propagate.sh``) passes at both
lane counts after each filter change, with 5,943 and 11,773 cycles against
5,942 and 11,772 before. A monitor added to its bench for one run, and not
kept, counted the cycles in which a write-back and a read go to the banks
together. They met only three banks apart at two lanes and six apart at one,
never in one bank. The splat unit test passes at both lane counts, and an
exhaustive comparison of the old and new queue count and room over every
queue state agreed. The engine's design and bench checks pass, and the bench
gives ``bench_tile_cycles=11775``. The mutant check passes, with 27 of 30
mutants caught over all modules and 18 of 20 in control logic, against 28 and
18 before. The new survivor is in the new logic::

    survivor 20 (all): u_propagate.g_filter[0].u_filter.g_pair[4].first_product[1] stuck at 0

It moves bit 1 of the last tap's product, which changes the quotient only
where the numerator lies within 2 of a multiple of 2W. No run of the bench reaches
such a case, and a bench case built for it is still to be written. The
four-state check of the engine (``make xcheck-engine``) passes, and the
placed netlist is equivalent to the RTL (``make equiv-engine``, exit 0).

The runs were made with these commands, at four threads::

    make synth-engine THREADS=4
    make place-engine THREADS=4
    signoff run signoff/dpe_engine.toml --only lock,design,bench,mutants -j 4 --out build/signoff_mutants
    make xcheck-engine THREADS=4
    make equiv-engine THREADS=4
    sh tests/unit/run_propagate.sh
    sh tests/unit/run_splat.sh
    LANES=1 sh tests/unit/run_splat.sh

Open
----

The engine was not routed, so the 36 to 63 ps of skew between the filter's
per-stage clock gates is not yet weighed against the 28.7 ps that placement
leaves. The lanes' products (``depth_q -> x_part_q``) drive the digit selects
of all three axes from one depth register. A copy of the depth for each axis
passed the lane unit test but was not synthesized, since the estimate and
placement no longer list those paths. The floorplan check, the top with the
new engine, and the engine bench at two lanes were not run, so the two-lane
interval of 5,945 cycles in the specification is the measured 5,944 plus the
one cycle that the unit test gained.
