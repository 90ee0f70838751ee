Project checks
==============

Both levels carry full scan, three clock domains that each take their reset
through a synchronizer, and a NoC link that must keep exactly three register
stages. The sign-off command does not trace scan chains, does not start a
simulation from an unknown state, and does not measure the SLVT share, the NoC
stages or the hold buffer share, and it does not prove the functional false
paths on the scan inputs or the two-cycle paths of the register reset
stages. Five checks of the project cover these. Each reports its checks as
it runs, ends with a count or a pass line, and exits with a non-zero code on
any failure.

.. list-table::
   :header-rows: 1

   * - command
     - reads
     - time
   * - ``make scan-sim-engine``, ``make scan-sim-top``
     - ``build/<level>/placed.v`` and the level's ``scan_chains.tsv``
     - 5 minutes at the engine and 6 to 12 at the top to build, then seconds
   * - ``make xcheck-engine``, ``make xcheck-top``
     - the level's RTL and ``tests/xcheck/<level>_xcheck.sv``
     - a few seconds
   * - ``make check-targets-engine``, ``make check-targets-top``
     - ``build/<level>/final.def``, or ``placed.def`` before routing
     - a few seconds
   * - ``make scan-proof-engine``, ``make scan-proof-top``
     - ``build/<level>/final.v``, or ``placed.v`` before routing
     - 15 seconds at the engine, 20 at the top
   * - ``make reset-unit``
     - the RTL of the reset unit and register file, and
       ``tests/unit/reset_unit_tb.sv``
     - a few seconds

``make scan-sim``, ``make xcheck``, ``make check-targets`` and ``make
scan-proof`` run both levels, the engine first. Build the placed levels with
``make place-top`` before you run the scan shift, the targets or the scan
input proof.

Scan shift
----------

``scripts/scan_shift_sim.py`` first follows every chain through the placed
netlist in the order that the chain file gives. From ``scan_in[k]`` it walks
through buffers and inverters to the next scan element, which must be the SI
pin of the next flop in the file or the ``scan_in[k]`` pin of the next engine,
and ends at ``scan_out[k]``. Any other scan element on the way is a fault. The
walk counts the chain length and the inversions, one for every SDFH (which has
only QN) and one for every inverter on a hop. At the top, an engine counts with
the length and polarity of its own chain of the same number, taken from the
engine's netlist and chain file in the same way.

The script then builds a Verilator model of the whole placed netlist and
shifts with ``scan_en`` and ``scan_mode`` at 1 and both clocks driven together.
Each chain gets its own pseudo-random pattern. After as many cycles as the
chain is long, ``scan_out[k]`` must show the pattern, inverted when the walk
found an odd count of inversions, for 128 bits. The cell models come from the
kit's slow Liberty through Yosys ``read_liberty``, which leaves out the clock
gates, so the project's own model in ``sim/macros`` stands in for every clock
gate size and Vt. Taps get empty modules.

At the top, the six engines are modeled as shift registers with the length
and polarity of each engine chain, as the walk found them in the engine's own
netlist. The engine's inside is covered by its own run. With
``SCAN_ARGS='--engines netlist'`` the engines run on their placed netlist
instead, but Verilator had not finished reading that design after 21 minutes
and 7 GB, so this form has not been run to the end.

The build is kept in ``build/<level>/scan_sim/obj`` and used again while the
netlist and models stay the same. The lengths and polarity are read at run time
from ``expected.hex`` in the same folder.

.. list-table:: Placed netlists
   :header-rows: 1

   * - level
     - chains
     - length
     - polarity
     - result
   * - engine
     - 8
     - 1,814 flops each
     - not inverting
     - 16 passed, 0 failed
   * - top, chains 0 to 6
     - 7
     - 14,084 (3,200 top flops and six engines)
     - not inverting
     - 20 passed, 0 failed, engines as stubs
   * - top, chain 7
     - 1
     - 14,085
     - inverting
     -
   * - top, chains 8 and 9 (``noc_clk``)
     - 2
     - 784
     - not inverting
     -

Scan inputs in the functional mode
----------------------------------

The functional constraints of the top set false paths from the ``scan_in``
ports and through the ``scan_in`` pins of the engines, although both lie
inside ``core_clk``. ``scripts/scan_input_loads.py`` shows on the last
netlist of each level that no data from a scan input is captured while
``scan_en`` is 0, which the functional mode holds by case analysis. It
picks the netlist as the scan shift does, and at the top it first runs the
engine's proof on the engine netlist of the same stage.

From each ``scan_in`` port the script walks forward through buffers and
inverters, which are the kit cells whose only function is ``A`` or ``!A``.
Every other load must be the SI pin of an SDFH or SDFL flop or, at the top,
the ``scan_in`` pin of an engine. Any other load (a D pin, a gate, a clock
gate, a macro or an output port) fails with its pin named. The SE pin of
each flop reached is followed back through buffers and inverters, and it
must reach the ``scan_en`` port through an even count of inverters, so that
SE is 0 while ``scan_en`` is 0. A tie cell, a gate, a flop, another port or an
odd count fails. The next state of every SDFH and SDFL cell in the kit
Liberty is evaluated with SE at 0 and must not depend on SI.

At the top, the ``scan_en`` pin of each engine is traced back in the same
way. Each bit of each engine's ``scan_in`` pin must come through buffers and
inverters from a ``scan_in`` port, from a scan flop of the top, or from the
``scan_out`` pin of another engine. In the last case the pin is followed into
the engine's netlist, where it must come from the last flop of that chain.

The script fails on a netlist statement that it cannot read, an instance
whose pins were not all read, a cell that no Liberty describes, a pin without
a direction and a net with two drivers. The macros' pins come from their own
Liberty and the engine's pins from its netlist. Cells without connections,
such as taps, are counted and passed over.

.. list-table:: Placed netlists
   :header-rows: 1

   * - level
     - checked
     - result
   * - engine
     - 8 scan inputs, each on the SI pin of one flop, and 8 SE pins, each
       on ``scan_en`` through 7 to 11 buffers
     - 17 passed, 0 failed
   * - top
     - the engine's proof; ``scan_in[0]`` to ``scan_in[7]`` on
       ``u_engine0``, ``scan_in[8]`` and ``scan_in[9]`` on NoC link flops;
       2 SE pins; 6 engine ``scan_en`` pins; 48 engine ``scan_in`` bits,
       8 from the ports and 40 from the ``scan_out`` pin of the engine before
     - 84 passed, 0 failed

Control outputs after reset
---------------------------

``make xcheck`` runs a small four-state bench of each level's RTL in the
simulator. Every register and memory starts at X. The bench applies reset and
then watches the control outputs at every falling clock edge through a few
hundred idle cycles and a few transfers. It also checks that the transfers
complete, so a bench that stalls cannot pass.

.. list-table::
   :header-rows: 1

   * - level
     - watched outputs
     - transfers
   * - engine
     - ``dist_credit``, ``coll_valid``, ``coll_last``
     - one packet of 2,825 beats with every window depth zero, and its 842
       result beats with a collector credit returned for each
   * - top
     - ``s_axis_tready``, ``s_axis_dest_ready``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``axil_clk_out``, ``irq``, the AXI4-Lite readies and
       valids, ``noc_in_ready``, ``noc_out_valid``
     - register writes (``IRQ_ENABLE``, ``COMMIT``) and reads (``STATUS``,
       ``ID``), four NoC beats, one tile of 705 stream beats to engine 0 and its
       421 result beats

At the engine, the outputs are watched after four cycles of reset. At the top,
all three resets are low from the start for 16 core cycles and are released
in one instant. The AXI4-Lite readies and valids and ``irq`` are watched from
the fourth core edge of the reset, the edge by which the interface
description says they have fallen, and the core and NoC outputs from the
tenth. All of them are then watched without a break through the release and
the transfers.

.. list-table:: RTL results
   :header-rows: 1

   * - level
     - result
   * - engine
     - 6 passed, 0 failed
   * - top
     - 10 passed, 0 failed

Reset unit
----------

``make reset-unit`` runs ``tests/unit/reset_unit_tb.sv`` on the reset unit and
the register file alone, in the simulator, in a few seconds. It powers up with
every reset low, asserts ``core_rst_n`` and ``axil_rst_n`` together and
releases them up to four core cycles apart, lets ``axil_rst_n`` fall 2 to 14
core cycles after ``core_rst_n``, and overlaps the two with releases up to
twelve core cycles apart. After every sequence it checks that the register
outputs and ``irq`` were 0 from the fourth core edge of the register reset,
that the readies came up within four ``axil_clk_out`` edges, and that a write
was answered and reads back. Throughout, it asserts that the two register
reset stages never change at a core edge that is followed by a rising edge of
``axil_clk``, which is what the two-cycle paths of those stages in
constraints/dpe_top.func.sdc rest on. ``RESET_UNIT_ARGS=+define+BAD_STEP``
forces the stages to step at every core edge, and the assertion then fails.
The test ends with ``RESET UNIT PASS`` or a non-zero exit.

Targets
-------

``scripts/check_targets.tcl`` reads a level's layout in OpenROAD and checks
the targets below. A standard cell is any kit cell except taps, fillers and
decaps, and the counts and areas cover standard cells only.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - rule
   * - ``slvt_share``
     - both
     - at most 32% of the level's standard cells are SLVT (``_SL``)
   * - ``slvt_share_block``
     - top
     - at most 32% of the cells of the top and six engines together, with
       the engine counted from the components of its own layout
   * - ``noc_stages``
     - top
     - each of the 520 NoC wires reaches its own port through exactly three
       registers and reaches no other NoC output
   * - ``hold_share``
     - both
     - area of the hold buffers (instances ``hold<N>`` of the repair) over
       the standard cell area, reported, and held below 7% when you set
       ``HOLD_LIMIT=7`` after the B0 ECO

The 520 NoC wires are the 512 data and 6 user bits and ``noc_in_valid``, which
go east, and ``noc_out_ready``, which goes west to ``noc_in_ready``. The trace
runs forward from each input port through every load and counts a register
when it enters at D. It stops at a fourth register, at SI, SE and clock pins,
and at clock gates and macros. Data and user bits may pass buffers and
inverters only, with an even count of inversions, because each SDFH register
gives QN and synthesis places an inverter beside it. Valid and ready also pass
the AND gates of the handshake and of the stage resets, which the link needs,
and the script lists their cell types. The last flop of each NoC scan chain
drives ``scan_out`` through a buffer, so the scan outputs are not counted as
ports that a NoC wire reaches.

.. list-table:: Placed layouts
   :header-rows: 1

   * - check
     - engine
     - top
   * - SLVT share
     - 8,249 of 75,913 cells, 10.87%
     - 8,079 of 82,392 cells, 9.81%
   * - SLVT share of the whole block
     -
     - 57,573 of 537,870 cells, 10.70%
   * - NoC stages
     -
     - 520 wires, no fault; valid and ready pass AND2x2 and NOR2x1
   * - hold buffer share
     - 49 buffers, 3.8 of 11,531.4 um2, 0.03%
     - none, 0.00%

Failing inputs
--------------

Every check was run once on a bad input. These runs change only a copy, so
you can repeat them at any time.

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - result
   * - ``make scan-sim-engine SCAN_ARGS=--drop-flop``
     - a copy of the chain file without the middle flop of chain 0
     - the order check of chain 0 and its shift fail (531 of 1,035 bits
       wrong), 14 passed, 2 failed
   * - ``make scan-sim-top SCAN_ARGS=--drop-flop``
     - the same at the top
     - the order check of chain 0 and its shift fail (63 of 130 bits
       wrong), 18 passed, 2 failed
   * - ``make scan-proof-engine PROOF_ARGS=--tap-data``
     - a copy of the netlist with the D pin of the first flop on
       ``scan_in[0]`` moved to the net of its SI pin
     - ``scan_in[0]`` reaches that D pin, 16 passed, 1 failed
   * - ``make scan-proof-top PROOF_ARGS=--tap-data``
     - a copy of the top netlist with the D pin of the first flop on
       ``scan_in[8]`` moved to ``scan_in[0]``, which enters an engine
       without a top flop
     - ``scan_in[0]`` reaches that D pin, 83 passed, 1 failed
   * - ``make xcheck-engine XCHECK_ARGS=+no_reset``
     - the bench never asserts reset
     - every control output stays X, 0 passed, 6 failed
   * - ``make check-targets-top CORRUPT=noc``
     - stage 2 of ``noc_in_data[5]`` bypassed in the loaded layout
     - ``noc_stages`` fails with 2 registers and an inverted bit
   * - ``make check-targets-top CORRUPT=slvt``
     - every RVT inverter and buffer swapped to SLVT in the loaded layout
     - ``slvt_share`` fails at 40.77%

Not covered
-----------

The scan shift uses a zero-delay model, so it shows connectivity and polarity
of the chains but no shift timing, which sign-off checks in the shift mode.
The scan shift and the targets were run on the placed layouts only, and the
scan input proof on both placed levels and the routed engine. After routing,
give the scan shift the routed netlist with ``--netlist`` and its chain file
with ``--chains``. The scan input proof takes ``final.v`` by itself once it
exists. It covers the two false paths on the scan inputs, not the one to
``scan_out``. The four-state check runs on RTL, not on a netlist.
