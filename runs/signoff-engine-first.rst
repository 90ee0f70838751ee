First whole sign-off of the engine
==================================

The engine of commit 00511f3 was built to GDS with ``make final-engine`` and
judged by the whole ``signoff run signoff/dpe_engine.toml``, in both modes and
at every corner, in 37 minutes on four threads. The verdict was::

    SIGNOFF FAIL dpe_engine (not signed off): 22 passed; failed: equiv, rtl,
    structure, ir, record; open: slack; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Bench, gate simulation, coverage, mutants, crossings, placement, routing, DRC,
LVS, the power grid, electrical limits, clocks, constraints and the goal all
passed. Hold passed at both corners in both modes, shift included.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - -40.3 ps (313 of 30,686 endpoints)
   * - hold slack
     - +3.3 ps
   * - clock skew, insertion delay
     - 50 ps, 230 ps
   * - power at the workload
     - 165.6 mW
   * - static IR drop
     - 0.91% VDD, 0.84% VSS (limit 0.4%)
   * - die, utilization
     - 294.84 x 147.42 um, 63.1%
   * - placed cells, synthesized cells
     - 81,309, 63,931
   * - router violations
     - 0

Misses and their causes
-----------------------

Equivalence and the RTL check::

    fail registers: 1 of 14512 registers' next states differ from the
    synthesised netlist: u_propagate.g_filter[0].u_filter.range_q[20]
    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]

Bit 0 of the centre tap's range weight is constant 0, and synthesis tied its
register's input to the same constant net that drove the tied-off
``scan_out[0]``. The scan stitch gives each scan output port a net of its own,
but the old constant net keeps the name ``scan_out[0]``. A netlist written from
the layout then joins that net to the port, so the register's input and the
chain's last buffer drive one net. The flow's own equivalence check, which
reads the flow's netlist, passes. The fix is to rename the old net in the
stitch.

Unread inputs (``dist_last``, ``scan_mode``) are read by nothing in the engine
by design and are now listed under ``[[allow]]`` with their reason.

IR drop::

    fail drop/VDD: 0.90698 % (at most 0.4), 5.71 mV at u_merge.u_samples.u_macro (286.445, 61.344)

The worst drop sits at the sample memory on the east edge, which is fed from
the M6 straps through its M4 pins only at the end of the strap pattern. The
grid needs straps over the east column of macros.

Setup misses by 40 ps in the propagation filter's normalize divide and
product sums, the stages that missed by 7 ps at placement.

``record`` needs a first ``--record`` run, which waits for the misses above.
