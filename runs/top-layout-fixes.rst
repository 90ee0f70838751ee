Top layout fixes for equivalence, structure and electrical
==========================================================

The whole sign-off of the top failed equivalence, structure and electrical
on layout faults. This record gives the cause and fix of each, and the checks
run on the rebuilt top (``make final-top THREADS=3``, reusing the engine
views of ``build/dpe_engine``).

Scan order and undriven rebuffer inputs
---------------------------------------

The stitch after the first global placement put the top's own flops ahead of
the engines and walked the six engines as a ring, starting at the engine
nearest the last flop. In the RTL, chains 0 to 7 run from ``scan_in`` through
``u_engine0`` to ``u_engine5`` and on to ``scan_out``, so the engines' scan
inputs had other drivers in the layout than in the synthesized netlist::

    error run: [[inserted]] ports: u_engine*/scan_in* matches no port of the final netlist
    34 of 474 engine inputs differ: the engines' scan_in pins

The same step left the 40 undriven nets. Loading the saved stage databases
shows none after the floorplan and all 40 in ``3_3_place_gp.odb``. Timing-driven
global placement had buffered the links from each engine's ``scan_out`` to
the next engine's ``scan_in`` (net ``_027673_`` from ``u_engine0/scan_out[0]``
to ``u_engine1/scan_in[0]`` became ``rebuffer5133`` and its string), and the
stitch then cut both engine pins, leaving the first buffer of each string
undriven. Five links on eight chains give the 40.

The stitch now follows each chain from ``scan_in`` through the engines as
synthesized, starts after the last engine's ``scan_out`` pin and walks the
top's flops toward ``scan_out``. The reorder along the clock tree keeps the
engines ahead of the flops. The ``u_engine*/scan_in*`` entry is gone from
``[[inserted]]`` ports.

Constant response outputs
-------------------------

Synthesis drives ``s_axil_bresp`` and ``s_axil_rresp`` from one tie cell,
whose wire to the four ports broke the slew limit::

    fail slew/func/SS: 7 pins over; worst s_axil_bresp[0] 0.219 ns (at most 0.16), s_axil_bresp[1] 0.2189 ns

The repair after the clock tree (``flow/dpe_top/cts_post.tcl``) now gives each
output that a tie cell drives a tie cell of its own next to its pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - equiv
     - error, ``u_engine*/scan_in*`` matches no port
     - passes
   * - structure
     - 40 undriven rebuffer inputs
     - passes
   * - rtl
     - fails (47 registers of the setup multiplier)
     - passes
   * - electrical
     - 7 pins over the slew limit at SS, worst ``s_axil_bresp[0]`` 219 ps
     - 10 pins over at SS, worst ``load_slew26269/A`` 204 ps and
       ``s_axis_dest_ready[5]`` 203 ps; no constant output among them
   * - routed setup and hold slack (``make routed-top``)
     - setup -79 ps after the repair at the tree
     - setup -17.8 ps, hold 14.0 ps, no router violations

The results above come from ``signoff run signoff/dpe_top.toml --only
equiv,rtl,structure,electrical -j 2`` (report in ``build/so_top_check``),
``make routed-top`` and ``make scan-sim-top THREADS=1``, which ends with
``20 passed, 0 failed``. The scan shift passes on all ten chains of the routed netlist (14,138 flops
on chains 0 to 6, 14,139 on chain 7, 784 on chains 8 and 9, engines
included).

Not checked
-----------

The slew misses left at ``s_axis_dest_ready[5]``, the clock buffer input
and the repair's own ``load_slew`` buffers were not traced. ``make check-targets-top`` and the shift check on a dropped flop
(``SCAN_ARGS=--drop-flop``) were not run. Slack, clocks and the rest of
sign-off were not run on this layout.
