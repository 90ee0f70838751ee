Top setup and hold after routing
================================

The whole sign-off run of the routed top at 7b46aac missed setup at SS by
72 ps on 27 of 55,727 endpoints (TNS -287 ps). The worst two ends were the
distributor's header state::

    fail setup/func/SS: -0.072495 ns, u_distributor.engine[4].read_ptr_q[1]$_SDFFE_PP0P_/QN
    to u_distributor.header_state_q[0]$_SDFFE_PP0P_/D

The rest were the setup multiplier's top partial-product bits
(``u_setup.u_multiplier.partial_q[*][35]``, -16 to -28 ps in the flow's own
report).

Cause and fix
-------------

The header path ran from a buffer's read pointer through the ten-entry head
select to the header bit, then through the six-way round-robin pick, whose
``pick_valid`` and ``pick`` drive the state, the owner and every engine's
``waiting_q``. Repair had put five buffers on that fanout. The two flops share
little of the tree, so the 5% derate on the unshared part took another 63 ps
(launch 577 ps, capture 502 ps, 12 ps of reconvergence credit).

The per-engine flag that the pick reads is now a register (``wanted_q`` in
``rtl/dpe_distributor.v``). A header stays at the head of its buffer and
settled until it is picked, and the header unit is busy for at least eleven
cycles after a pick, so the registered flag is only one cycle late and never
stale when the unit is idle again. A waiting header is picked one cycle later
than before.

For hold, a second pass in ``flow/dpe_top/cts_post.tcl`` repairs the paths
from ``axil_clk`` into ``core_clk`` against 50 ps of extra hold uncertainty,
because the two-corner flow gives the divided clock the slow corner's latency
up to its divider. That pass found nothing to repair (RSZ-0033), so this
explanation of the fast-corner hold misses is not confirmed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 7b46aac
     - this run
   * - setup WNS after the tree (ps)
     - -79.2
     - -40.9
   * - setup TNS after the tree (ps)
     - -25,237
     - -45
   * - setup WNS, routed (ps)
     - -67.9
     - -33.7
   * - setup TNS, routed (ps)
     - -336
     - -121
   * - hold WNS, routed (ps)
     - +10.9
     - +4.9
   * - instances
     - 276,366
     - 272,883

Sign-off (``--only slack,clocks``) of the new layout reads::

    fail setup/func/SS: -0.025882 ns (at least 0), u_setup.s6_control_q[8]$_DFF_P_/QN
    to u_setup.accumulator_q[58]$_DFFE_PP_/D; 3 of 55739 endpoints miss, by 0.04517 ns in all

Hold passes at every corner. The worst hold slack is +19.8 ps at FF, +33.7 ps
at TT and +53.2 ps at SS, against -33 ps at FF and -10 ps at TT before. The
engine view's own ``min_period`` miss (-42 ps) is unchanged.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 7b46aac
     - this run
   * - setup WNS at SS (ps)
     - -72.5
     - -25.9
   * - failing setup ends
     - 27
     - 3
   * - setup TNS at SS (ps)
     - -287
     - -45
   * - hold WNS at FF (ps)
     - -33
     - +19.8

The other figures in the first table are the flow's own (``4_1_cts.log`` and ``final_summary.txt``,
slow corner for setup and fast for hold). The distributor has left the list
of failing paths. The worst setup path after the tree is now the input
``m_axis_tready`` into the enable of the collector's skid clock gate
(``u_collector.u_skid_gate.u_icg/ENA``, -41 ps). After routing it is the setup
block's ``s6_control_q[8]`` into ``accumulator_q[58]`` (-34 ps).

You can repeat the run with::

    make bench-top THREADS=1
    make final-top THREADS=2
    signoff run signoff/dpe_top.toml --only slack,clocks -j 2 --out build/so_top_timing

The bench passed design, bench (15 runs) and mutants.

Open
----

- The flow reports a routed hold slack of 4.9 ps, against 10.9 ps before.
  Sign-off reads +19.8 ps. The gap was not investigated.
- The skid clock gate's enable comes from ``m_axis_tready`` through two gates.
  The gate is not in the ``stream_out`` region under the ports. Putting it
  there, or registering the ready, was not tried.
- The port-register skew at ``m_axis_tvalid`` (45 to 48 ps against 37 ps) was
  not changed. The clocks check of this run had not finished when this record
  was written.
