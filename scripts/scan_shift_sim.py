#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import io
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
PATTERN_BITS = 128


def main():
    parser = argparse.ArgumentParser(
        usage="scripts/scan_shift_sim.py LEVEL [--netlist V] [--chains TSV] [--engines stub|netlist] [--drop-flop] [--threads N]")
    parser.add_argument("level", choices=["dpe_engine", "dpe_top"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--engines", choices=["netlist", "stub"], default="stub")
    parser.add_argument("--drop-flop", action="store_true")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    level = options.level
    netlist_path = options.netlist or last_netlist(level)
    stage = os.path.basename(netlist_path)
    chain_path = options.chains or find_chain_file(level, stage)
    work = os.path.join(ROOT, "build", level, "scan_sim")
    os.makedirs(work, exist_ok=True)
    print(f"scan shift of {level}: {netlist_path}")
    print(f"chain order: {chain_path}")

    # Drop one flop from a copy of the chain file
    # The copy no longer matches the netlist, so the order check and the
    # shift of chain 0 must both fail.
    if options.drop_flop:
        chain_path = drop_middle_flop(chain_path, os.path.join(work, "scan_chains_dropped.tsv"))
        print(f"dropped one flop of chain 0 in {chain_path}")

    # Read the cells and netlists
    cells = read_liberty_pins(kit_libraries())
    print(f"read {len(cells)} kit cells")
    design = Netlist(netlist_path, cells)
    print(f"read {len(design.instances)} instances of {design.name}")
    chains = read_chain_file(chain_path)

    # Trace the engine chains first at the top
    engine = None
    engine_chains = {}
    if level == "dpe_top":
        engine_netlist = os.path.join(os.path.dirname(netlist_path), "..", "dpe_engine", stage)
        engine_netlist = os.path.normpath(engine_netlist)
        engine = Netlist(engine_netlist, cells)
        print(f"read {len(engine.instances)} instances of the engine from {engine_netlist}")
        engine_chain_file = find_chain_file("dpe_engine", stage)
        for chain, (length, inverted, faults) in trace_chains(engine, read_chain_file(engine_chain_file), {}).items():
            if faults:
                print(f"FAIL engine chain {chain}: {faults[0]}")
                print("0 passed, 1 failed")
                sys.exit(1)
            engine_chains[chain] = (length, inverted)
            print(f"engine chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")

    # Check each chain in the netlist
    passed = 0
    failed = 0
    expected = {}
    for chain, (length, inverted, faults) in sorted(trace_chains(design, chains, engine_chains).items()):
        expected[chain] = (length, inverted)
        if faults:
            failed += 1
            print(f"FAIL order of chain {chain}: {len(faults)} faults, first: {faults[0]}")
        else:
            passed += 1
            print(f"PASS order of chain {chain}: {length} flops from scan_in to scan_out, "
                  f"{'inverting' if inverted else 'not inverting'}")

    # Build the cell models and the bench
    models = build_cell_models(design, engine, os.path.join(ROOT, "build", "scan_cells"), work)
    sources = [models] + sorted(glob.glob(os.path.join(ROOT, "sim/macros/*.v"))) + [netlist_path]
    if level == "dpe_top":
        if options.engines == "netlist":
            sources.append(engine.path)
            print("engines: their own placed netlist")
        else:
            stub = os.path.join(work, "dpe_engine_stub.v")
            write_engine_stub(stub, engine_chains)
            sources.append(stub)
            print("engines: a stub of shift registers with the engine chain lengths and polarity")
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, design, max(expected) + 1)
    expected_file = os.path.join(work, "expected.hex")
    write_expected(expected_file, expected)

    # Compile unless the same sources were built last time
    build = os.path.join(work, "obj_stub" if level == "dpe_top" and options.engines == "stub" else "obj")
    stamp = os.path.join(build, "sources.stamp")
    fingerprint = "".join(f"{path} {os.path.getsize(path)} {os.path.getmtime(path)}\n" for path in [bench] + sources)
    if os.path.exists(stamp) and open(stamp).read() == fingerprint:
        print(f"reusing the build in {build}")
    else:
        shutil.rmtree(build, ignore_errors=True)
        print(f"compiling {len(sources) + 1} files with Verilator in {build}")
        command = ["verilator", "--binary", "--timing", "-j", str(options.threads),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--top-module", "scan_shift_tb", "-Mdir", build, "-CFLAGS", "-O1", bench] + sources
        with open(os.path.join(work, "build.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print(open(os.path.join(work, "build.log")).read()[-3000:])
            print("FAIL build of the shift bench")
            print(f"{passed} passed, {failed + len(expected)} failed")
            sys.exit(1)
        with open(stamp, "w") as handle:
            handle.write(fingerprint)

    # Shift
    print("running the shift")
    run = subprocess.run([os.path.join(build, "Vscan_shift_tb"), f"+expected={expected_file}"],
                         stdout=subprocess.PIPE, text=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(run.stdout)
    shifted = set()
    for line in run.stdout.splitlines():
        print(line)
        match = re.match(r"(PASS|FAIL) shift of chain (\d+)", line)
        if match:
            shifted.add(int(match.group(2)))
            if match.group(1) == "PASS":
                passed += 1
            else:
                failed += 1
    missing = set(expected) - shifted
    if missing:
        print(f"FAIL shift: no result for chains {sorted(missing)}")
        failed += len(missing)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# Routed netlist if there is one, else the placed one
def last_netlist(level):
    for stage in ("final.v", "placed.v"):
        path = os.path.join(ROOT, "build", level, stage)
        if os.path.exists(path):
            return path
    sys.exit(f"no final.v or placed.v under build/{level}: build {level} first")


# Chain file of the flow that wrote the netlist
def find_chain_file(level, stage):
    flow = "final_flow" if stage == "final.v" else "place_flow"
    found = sorted(glob.glob(os.path.join(ROOT, "build", level, flow, "results/asap7/*/base/scan_chains.tsv")))
    if not found:
        sys.exit(f"no scan_chains.tsv under build/{level}/{flow}: build {level} first")
    return found[0]


def drop_middle_flop(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    rows = [index for index, line in enumerate(lines) if line.startswith("0\t") and "\tflop\t" in line]
    del lines[rows[len(rows) // 2]]
    with open(target, "w") as handle:
        handle.writelines(lines)
    return target


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, position, kind, instance, clock = line.rstrip("\n").split("\t")
            name = instance.replace("\\", "")
            chains.setdefault(int(chain), []).append((int(position), kind, name, clock))
    return {chain: [row[1:] for row in sorted(rows)] for chain, rows in chains.items()}


# Kit Liberty
def kit_libraries():
    paths = sorted(glob.glob(os.path.join(KIT_LIB_DIR, "asap7sc7p5t_*_*VT_SS_nldm_2*")))
    if not paths:
        sys.exit(f"no ASAP7 Liberty in {KIT_LIB_DIR}")
    return paths


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty_pins(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth + 1
                    cells[cell][pin] = {"direction": None, "function": None}
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin and depth == pin_depth:
                    cells[cell][pin]["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin and depth == pin_depth:
                    cells[cell][pin]["function"] = match.group(1).replace(" ", "")
                depth += text.count("{") - text.count("}")
                if pin and depth < pin_depth:
                    pin = None
    return cells


def cell_kind(cells, master):
    pins = cells.get(master)
    if pins is None:
        return None
    outputs = [(name, pin["function"]) for name, pin in pins.items() if pin["direction"] == "output"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    if len(outputs) == 1 and len(inputs) == 1 and outputs[0][1]:
        function = outputs[0][1].strip("()")
        if function == inputs[0]:
            return ("buffer", outputs[0][0])
        if function == "!" + inputs[0]:
            return ("inverter", outputs[0][0])
    return None


# Structural netlist
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.loads = {}
        self.alias = {}
        self.read(path)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
        self.name = header.group(1)
        body = text[header.end():text.rindex("endmodule")]
        bus_widths = {}
        statements = re.split(r";\s*\n", body)
        assigns = []
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                    bus_widths[name] = (int(high), int(low))
                continue
            if statement.startswith("wire "):
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if match:
                assigns.append((match.group(1), match.group(2)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                continue
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                pins[pin] = split_expression(expression.strip())
            self.instances[name] = (master, pins)

        # Join the nets of each assign
        for left, right in assigns:
            self.alias[left.strip().lstrip("\\")] = right.strip().lstrip("\\")

        # Index the loads
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_name = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if self.is_input(master, pin):
                        self.loads.setdefault(self.net(bit), []).append((name, pin_name))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(self.net(port), []).append((None, port))

    def is_input(self, master, pin):
        if master in self.cells:
            return self.cells[master].get(pin, {}).get("direction") == "input"
        return pin.startswith("scan_in") or pin not in ("scan_out",)

    def pin_net(self, instance, pin):
        master, pins = self.instances[instance]
        base = pin.split("[")[0]
        bits = pins.get(base)
        if bits is None:
            return None
        if len(bits) == 1:
            return self.net(bits[0]) if bits[0] else None
        index = int(pin.split("[")[1].rstrip("]"))
        bit = bits[len(bits) - 1 - index]
        return self.net(bit) if bit else None


def split_expression(expression):
    if expression.startswith("{"):
        items = re.findall(r"\\\S+|[^\s,{}]+", expression)
        return [item.lstrip("\\") if not re.match(r"\d+'", item) else None for item in items]
    if not expression or re.match(r"\d+'", expression):
        return [None]
    return [expression.lstrip("\\")]


# Chain tracing
def scan_sinks(design, start, chain):
    sinks = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                if pin == f"scan_out[{chain}]":
                    sinks.append(("port", pin, inversions))
                continue
            master = design.instances[instance][0]
            if pin == "SI" and master.startswith("SDF"):
                sinks.append(("flop", instance, inversions))
            elif pin == f"scan_in[{chain}]" and master not in design.cells:
                sinks.append(("block", instance, inversions))
            else:
                kind = cell_kind(design.cells, master)
                if kind:
                    output = design.pin_net(instance, kind[1])
                    if output:
                        stack.append((output, inversions + (kind[0] == "inverter")))
    return sinks


def trace_chains(design, chains, block_chains):
    results = {}
    for chain, rows in chains.items():
        faults = []
        length = 0
        inversions = 0
        net = design.net(f"scan_in[{chain}]")
        targets = [(kind, name) for kind, name, clock in rows] + [("port", f"scan_out[{chain}]")]
        for kind, name in targets:
            sinks = scan_sinks(design, net, chain)
            reached = [(sink_kind, sink_name) for sink_kind, sink_name, _ in sinks]
            if reached != [(kind, name)]:
                faults.append(f"expected {kind} {name}, the net reaches {reached[:3] if reached else 'nothing'}")
            inversions += sum(count for _, sink_name, count in sinks if sink_name == name)
            if kind != "port" and name not in design.instances:
                faults.append(f"{name} is not in the netlist")
                break
            if kind == "flop":
                length += 1
                inversions += 1
                net = design.pin_net(name, "QN")
            elif kind == "block":
                block_length, block_inverted = block_chains.get(chain, (0, False))
                length += block_length
                inversions += block_inverted
                net = design.pin_net(name, f"scan_out[{chain}]")
            if net is None and kind != "port":
                faults.append(f"{name} drives no net")
                break
        results[chain] = (length, inversions % 2 == 1, faults)
    return results


# Cell models
# The kit Liberty gives every cell but the clock gates. The project's own
# model of the clock gate stands in for every size and Vt that is used.
def build_cell_models(design, engine, folder, work):
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "cells.v")
    libraries = kit_libraries()
    if not os.path.exists(target) or os.path.getmtime(target) < max(os.path.getmtime(path) for path in libraries):
        print(f"writing cell models from the kit Liberty to {target}")
        plain = []
        for path in libraries:
            name = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
            with open_text(path) as source, open(name, "w") as copy:
                copy.write(source.read())
            plain.append(name)
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
        script += "delete ICG*; write_verilog -noattr " + target
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        for path in plain:
            os.remove(path)
    gates = set()
    physical = set()
    for netlist in (design, engine):
        if netlist:
            gates.update(master for master, _ in netlist.instances.values() if master.startswith("ICG"))
            physical.update(master for master, pins in netlist.instances.values()
                            if not pins and master not in netlist.cells)
    gates.discard("ICGx1_ASAP7_75t_R")
    text = open(target).read()
    for cell in sorted(physical):
        text += f"module {cell} ();\nendmodule\n"
    for gate in sorted(gates):
        text += (f"module {gate} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                 f"    ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                 f"endmodule\n")
    combined = os.path.join(work, "models.v")
    if not os.path.exists(combined) or open(combined).read() != text:
        with open(combined, "w") as handle:
            handle.write(text)
    return combined


def write_engine_stub(path, engine_chains):
    count = len(engine_chains)
    handle = io.StringIO()
    handle.write("// Engine scan stub\n\nmodule dpe_engine (\n")
    handle.write("    input  wire core_clk,\n    input  wire core_rst_n,\n")
    handle.write("    input  wire dist_valid,\n    input  wire [63:0] dist_data,\n    input  wire dist_last,\n")
    handle.write("    output wire dist_credit,\n    output wire coll_valid,\n    output wire [63:0] coll_data,\n")
    handle.write("    output wire coll_last,\n    input  wire coll_credit,\n")
    handle.write(f"    input  wire scan_en,\n    input  wire scan_mode,\n")
    handle.write(f"    input  wire [{count - 1}:0] scan_in,\n    output wire [{count - 1}:0] scan_out\n);\n\n")
    handle.write("    assign dist_credit = 1'b0;\n    assign coll_valid = 1'b0;\n")
    handle.write("    assign coll_data = 64'd0;\n    assign coll_last = 1'b0;\n\n")
    for chain, (length, inverted) in sorted(engine_chains.items()):
        handle.write(f"    reg [{length - 1}:0] chain_{chain};\n")
        handle.write(f"    always @(posedge core_clk) if (scan_en) chain_{chain} <= "
                     f"{{chain_{chain}[{max(length - 2, 0)}:0], scan_in[{chain}]}};\n")
        handle.write(f"    assign scan_out[{chain}] = chain_{chain}[{length - 1}] ^ 1'b{int(inverted)};\n\n")
    handle.write("endmodule\n")
    if not os.path.exists(path) or open(path).read() != handle.getvalue():
        with open(path, "w") as output:
            output.write(handle.getvalue())


# Bench
# Lengths and polarity are read at run time from expected.hex, so one build
# serves every chain file of the same netlist.
def write_expected(path, expected):
    count = max(expected) + 1
    with open(path, "w") as handle:
        for chain in range(count):
            length, inverted = expected.get(chain, (0, False))
            handle.write(f"{length:08x}\n{int(inverted):08x}\n")


def write_bench(path, design, chain_count):
    connections = []
    for port, direction in design.ports.items():
        base = port.split("[")[0]
        if base in [connection[0] for connection in connections]:
            continue
        if direction == "output":
            value = "scan_out" if base == "scan_out" else ""
        elif base.endswith("_clk"):
            value = "clk"
        elif base.endswith("_rst_n"):
            value = "1'b1"
        elif base in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif base == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append((base, value))
    port_text = ",\n".join(f"        .{name} ({value})" for name, value in connections)
    text = f"""// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = {chain_count};
    localparam int PATTERN = {PATTERN_BITS};

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [31:0] expected [0:2*CHAINS-1];
    int mismatches [CHAINS];
    int checked [CHAINS];

    {design.name} dut (
{port_text}
    );

    // Pattern bit of a chain
    function automatic bit pattern_bit(input int chain, input int index);
        bit [31:0] value;
        value = 32'(index) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA6B;
        value = value ^ (value >> 15);
        value = value * 32'h2C1B3C6D;
        value = value ^ (value >> 12);
        return value[7];
    endfunction

    function automatic bit expected_bit(input int chain, input int cycle);
        return pattern_bit(chain, cycle - int'(expected[2 * chain])) ^ expected[2 * chain + 1][0];
    endfunction

    // Shift with scan_en and scan_mode at 1
    initial begin
        string expected_file;
        int cycles;

        if (!$value$plusargs("expected=%s", expected_file)) begin
            expected_file = "expected.hex";
        end
        $readmemh(expected_file, expected);
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            checked[chain] = 0;
            if (int'(expected[2 * chain]) + PATTERN > cycles) begin
                cycles = int'(expected[2 * chain]) + PATTERN;
            end
        end

        $display("shifting %0d cycles", cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern_bit(chain, cycle);
            end
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= int'(expected[2 * chain])) begin
                    checked[chain]++;
                    if (scan_out[chain] !== expected_bit(chain, cycle)) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                                     expected_bit(chain, cycle));
                        end
                    end
                end
            end
            #1 clk = 1'b1;
            #2 clk = 1'b0;
            if (cycle % 2000 == 1999) begin
                $display("shifted %0d of %0d cycles", cycle + 1, cycles);
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%s shift of chain %0d: length %0d, %0d bits checked, %0d wrong",
                     (mismatches[chain] == 0 && checked[chain] >= PATTERN) ? "PASS" : "FAIL",
                     chain, expected[2 * chain], checked[chain], mismatches[chain]);
        end
        $finish;
    end

endmodule
"""
    if not os.path.exists(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
