Engine lane count from the first synthesis
==========================================

The first synthesis of the whole engine was run at both values of ``LANES``
with the project's synthesis script and the functional constraints, at the
slow corner, before placement.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flip-flops
     - cell area (um2)
     - worst slack, ideal wires (ps)
     - layout estimate
   * - 2
     - 92,670
     - 18,677
     -
     - -221
     -
   * - 1
     - 62,349
     - 14,452
     - 23,743 with macros
     - -132
     - clock missed by 7 ps

The plan estimated 47,000 cells an engine at two lanes. One lane comes
nearest that estimate, so ``LANES`` is set to 1. The tile interval at one lane
is 11,774 cycles in the engine bench, which keeps the product of tile cycles
and lanes under the 13,200 of the goal. A frame pair then takes about
108 x 11,774 / 1.35 GHz = 0.94 ms.

At one lane the engine is still a third over the plan's estimate. Most of the
excess is in propagation (the 16-stage normalize divider and the weight
multiplies, about 17,000 cells a datapath) and in the splat's input queue. No
function was cut to reach a size. The corrected estimate, about 62,000 cells
an engine at synthesis, stands in the specification.

The ``LANES`` = 2 row comes from an earlier state of the propagation filter,
before its multiplies were pipelined again, so its slack is only indicative.
The worst path at one lane is a stage of the lane's perspective divide
(``g_divide[2].remainder_y``), a ripple of full adders followed by a select
net of fanout 43 that synthesis leaves to layout buffering.
