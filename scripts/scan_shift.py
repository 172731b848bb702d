#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

MARGIN = 64
HALF_PERIOD_NS = 10
CLOCKS = ("clk_core", "clk_mac", "clk_reg")
HELD_HIGH = ("rst_core_n", "rst_mac_n", "rst_reg_n", "test_mode", "scan_en")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# read_liberty leaves out the clock gate, because its latch has no function
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1(GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

TESTBENCH = """
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic [{top}:0] scan_in;
  wire [{top}:0] scan_out;
  logic [{top}:0] stimulus [CYCLES];

  btu dut (
{connections}
  );

  // scan_out is sampled just ahead of each rising edge
  initial begin
    $readmemh("stimulus.hex", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{half};
      $display("%h", scan_out);
      clk = 1'b1;
      #{half};
      clk = 1'b0;
    end
    $finish;
  end
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise CheckError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def write_cell_models(work):
    if "FLOW_HOME" not in os.environ or "PDK_ROOT" not in os.environ:
        raise CheckError("FLOW_HOME and PDK_ROOT must be set")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_liberty = Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"
    cells = work / "cells.v"
    sram = work / "sram.v"
    script = (f"read_liberty -ignore_miss_func {liberty}; read_liberty -lib {sram_liberty}; "
              f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {sram}")
    run(["yosys", "-q", "-p", script], work / "cells.log")
    with open(cells, "a") as out:
        out.write(sram.read_text() + CLOCK_GATE_MODEL)
    return cells


def read_cell_models(path):
    models = {}
    for name, body in re.findall(r"^module (\w+)\s*\((.*?)^endmodule", path.read_text(), re.M | re.S):
        inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M)
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M)
        role = "logic"
        if {"SCD", "SCE"} <= set(inputs):
            role = "scan_flop"
        elif len(inputs) == 1 and len(outputs) == 1:
            if re.search(rf"assign {outputs[0]} = {inputs[0]};", body):
                role = "buffer"
            elif re.search(rf"= ~{inputs[0]};", body):
                role = "inverter"
        models[name] = {"inputs": inputs, "outputs": set(outputs), "role": role}
    return models


class Netlist:
    def __init__(self, path, models):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.statements = {}
        self.driver = {}
        for statement in self.text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "wire", "endmodule"):
                continue

            # ports, and the bits that input ports drive
            if words[0] in ("input", "output", "inout"):
                direction, high, low, names = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S).groups()
                for name in names.replace(",", " ").split():
                    bits = [name]
                    if high is not None:
                        first, last = sorted((int(high), int(low)))
                        bits = [f"{name}[{i}]" for i in range(first, last + 1)]
                    self.ports[name] = (direction, len(bits))
                    for bit in bits:
                        if direction == "input":
                            self.driver[bit] = ("port", bit, None)
                continue
            if words[0] == "assign":
                target, source = (side.strip() for side in words[1].split("=", 1))
                self.driver[target] = ("assign", source, None)
                continue

            # cell instances, fill and tap cells included
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
            cell, name, body = match.groups()
            if cell not in models:
                raise CheckError(f"no model for cell {cell} ({name})")
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", body, re.S))
            self.cells[name] = cell
            self.pins[name] = pins
            self.statements[name] = statement
            for pin, net in pins.items():
                if pin in models[cell]["outputs"] and net:
                    self.driver[net] = ("cell", name, pin)

    def width(self, name):
        if name not in self.ports:
            raise CheckError(f"the netlist has no port {name}")
        return self.ports[name][1]


# from scan_out back through Q and SCD, across buffers and inverters, to scan_in
def trace_chain(netlist, models, chain):
    flops = []
    inverted = False
    sink = f"scan_out[{chain}]"
    net = sink
    while True:
        kind, source, pin = netlist.driver.get(net, (None, None, None))
        if kind == "port":
            if source == f"scan_in[{chain}]":
                return flops[::-1], inverted, None
            return flops[::-1], inverted, f"{sink} reaches port {source}"
        if kind == "assign":
            net = source
            continue
        if kind is None:
            return flops[::-1], inverted, f"{sink} ({net}) has no driver"
        model = models[netlist.cells[source]]
        if model["role"] in ("buffer", "inverter"):
            inverted ^= model["role"] == "inverter"
            net = netlist.pins[source].get(model["inputs"][0], "")
        elif model["role"] == "scan_flop" and pin in ("Q", "Q_N"):
            if source in flops:
                return flops[::-1], inverted, f"loops at {source}"
            flops.append(source)
            inverted ^= pin == "Q_N"
            sink = f"SCD of {source}"
            net = netlist.pins[source].get("SCD", "")
        else:
            return flops[::-1], inverted, f"{sink} is driven by {netlist.cells[source]} {source}"


def cut_chain(netlist, models, chain, path):
    flops, _, broken = trace_chain(netlist, models, chain)
    if broken or len(flops) < 3:
        raise CheckError(f"chain {chain} cannot be cut: {broken or 'too short'}")
    victim = flops[len(flops) // 2]
    statement = netlist.statements[victim]
    scd = netlist.pins[victim]["SCD"]
    cut = re.sub(rf"\.SCD\(\s*{re.escape(scd)}\s*\)", ".SCD(1'b0)", statement)
    Path(path).write_text(netlist.text.replace(statement, cut, 1))
    print(f"cut: SCD of {victim}, flop {len(flops) // 2} of chain {chain}, tied low in {path}")


def write_testbench(netlist, work, cycles, chains):
    missing = [name for name in CLOCKS + HELD_HIGH if name not in netlist.ports]
    if missing:
        raise CheckError(f"the netlist has no port {' '.join(missing)}")
    connections = []
    for name, (direction, width) in netlist.ports.items():
        if name in CLOCKS:
            value = "clk"
        elif name in HELD_HIGH:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    text = TESTBENCH.format(cycles=cycles, top=chains - 1, half=HALF_PERIOD_NS, connections=",\n".join(connections))
    (work / "scan_shift_tb.sv").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a btu netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan/check", help="build folder")
    parser.add_argument("--cut", type=int, help="tie one SCD of this chain low in a copy of the netlist first")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # cell models and netlist
    cells = write_cell_models(work)
    models = read_cell_models(cells)
    netlist = Netlist(args.netlist, models)
    if args.cut is not None:
        cut_chain(netlist, models, args.cut, work / "cut_netlist.v")
        netlist = Netlist(work / "cut_netlist.v", models)
    chains = netlist.width("scan_in")
    if netlist.width("scan_out") != chains:
        raise CheckError("scan_in and scan_out differ in width")
    print(f"netlist: {netlist.path}, {len(netlist.cells)} cells, {chains} chains")

    # chain lengths and patterns
    traces = [trace_chain(netlist, models, chain) for chain in range(chains)]
    patterns = []
    for chain, (flops, _, _) in enumerate(traces):
        generator = random.Random(1000 * args.seed + chain)
        patterns.append([generator.getrandbits(1) for _ in range(len(flops) + MARGIN)])

    # The pattern is followed by zeros until its last bit has come out, so
    # every bit passes every flop and the unknown start state is never compared.
    cycles = max(2 * len(flops) + MARGIN for flops, _, _ in traces)
    with open(work / "stimulus.hex", "w") as out:
        for cycle in range(cycles):
            word = sum(pattern[cycle] << chain for chain, pattern in enumerate(patterns) if cycle < len(pattern))
            out.write(f"{word:x}\n")
    write_testbench(netlist, work, cycles, chains)

    # verilate and run
    step = time.time()
    sources = [str(work / "scan_shift_tb.sv"), str(cells), str(netlist.path)]
    run(["verilator", "--binary", "-j", "4", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
         "--Mdir", str(work / "obj"), "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style", *sources],
        work / "verilator.log")
    print(f"verilator: {time.time() - step:.1f} s")
    step = time.time()
    run([str((work / "obj/scan_shift").resolve())], work / "simulation.log", cwd=work)
    lines = [line for line in (work / "simulation.log").read_text().splitlines() if re.fullmatch(r"[0-9a-f]+", line)]
    if len(lines) != cycles:
        raise CheckError(f"the simulation printed {len(lines)} of {cycles} cycles")
    print(f"simulation: {cycles} cycles, {time.time() - step:.1f} s")

    # each chain compared after exactly its length
    print(f"\n{'chain':<6} {'length':>6}  {'pattern':<24} {'trace':<7} result")
    failures = []
    for chain, ((flops, inverted, broken), pattern) in enumerate(zip(traces, patterns)):
        length = len(flops)
        mismatch = next((position for position, bit in enumerate(pattern)
                         if (int(lines[length + position], 16) >> chain & 1) != bit ^ inverted), None)
        head = int("".join(map(str, pattern[:32])), 2)
        shown = f"{len(pattern)} bits {head:08x}..."
        result = "pass" if mismatch is None else f"bit {mismatch} differs"
        print(f"{chain:<6} {length:>6}  {shown:<24} {'broken' if broken else 'ok':<7} {result}")
        if broken:
            failures.append(f"FAIL chain {chain} trace: {broken}, {length} flops from scan_out[{chain}]")
        if mismatch is not None:
            failures.append(f"FAIL chain {chain} simulation: bit {mismatch} of the pattern differs after {length} cycles")

    for failure in failures:
        print(failure)
    print(f"total {time.time() - start:.1f} s")
    if failures:
        print("FAIL scan shift")
        return 1
    print(f"PASS scan shift: {chains} chains, {sum(len(flops) for flops, _, _ in traces)} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(2)
