#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist in a four-state simulation."""
import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys

REPEATER = re.compile(r"^(BUF|HB|INV)")
EXTRA_BITS = 64


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Module:
    def __init__(self, name, ports, body):
        self.name = name
        self.ports = ports
        self.instances = []
        self.physical = set()
        self.loads = {}
        self.pin_nets = {}
        self.declarations = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:(\[\s*\d+\s*:\s*\d+\s*\])\s*)?([^;]+);",
                                                  body, re.M):
            high = int(re.findall(r"\d+", width)[0]) if width else None
            for port in names.split(","):
                self.declarations[name_of(port)] = (direction, high)
        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.instances.append(("assign", "assign %s" % target, {"A": name_of(source), "Y": name_of(target)}))
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
        for cell, instance, connections in statement.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [name_of(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                elif net:
                    pins[pin] = name_of(net)
            # taps and fillers connect nothing and carry no logic
            if pins:
                self.instances.append((cell, name_of(instance), pins))
            else:
                self.physical.add(cell)
        for cell, instance, pins in self.instances:
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((cell, instance, pin))
                self.pin_nets[(instance, pin)] = net


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for name, ports, body in re.findall(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            modules[name] = Module(name, [name_of(port) for port in ports.split(",")], body)
    return modules


def trace(modules, module, scan_in, scan_out, known):
    """Follow one chain from a scan_in bit to a scan_out bit: flops on the way and inversions."""
    net = scan_in
    flops = 0
    inversions = 0
    seen = set()
    while True:
        queue = [(net, 0)]
        visited = set()
        stages = []
        reached = None
        while queue:
            current, inverted = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == scan_out:
                reached = inverted
            for cell, instance, pin in module.loads.get(current, []):
                if cell == "assign" and pin == "A":
                    queue.append((module.pin_nets[(instance, "Y")], inverted))
                elif REPEATER.match(cell) and pin == "A":
                    queue.append((module.pin_nets.get((instance, "Y")), inverted ^ cell.startswith("INV")))
                elif pin == "SI":
                    stages.append((cell, instance, inverted))
                elif cell in modules and pin.startswith("scan_in["):
                    stages.append((cell, instance, inverted, pin))
        if reached is not None:
            if stages:
                raise ValueError("%s reaches %s and %d more scan inputs" % (net, scan_out, len(stages)))
            return flops, (inversions + reached) % 2
        if len(stages) != 1:
            raise ValueError("%s drives %d scan inputs, not one" % (net, len(stages)))
        stage = stages[0]
        if stage[1] in seen:
            raise ValueError("chain loops at %s" % stage[1])
        seen.add(stage[1])
        inversions += stage[2]
        if len(stage) == 4:
            bit = stage[3][len("scan_in"):]
            key = (stage[0], bit)
            if key not in known:
                known[key] = trace(modules, modules[stage[0]], "scan_in" + bit, "scan_out" + bit, known)
            flops += known[key][0]
            inversions += known[key][1]
            net = module.pin_nets.get((stage[1], "scan_out" + bit))
        else:
            cell, instance = stage[0], stage[1]
            flops += 1
            if (instance, "QN") in module.pin_nets:
                inversions += 1
                net = module.pin_nets[(instance, "QN")]
            else:
                net = module.pin_nets.get((instance, "Q"))
        if net is None:
            raise ValueError("chain ends at %s with no output net" % stage[1])


def cell_models(work, liberty_files, clock_gate_model, used):
    """Models of the kit cells from their Liberty functions, with the clock gates added by hand."""
    path = os.path.join(work, "cells.v")
    commands = "".join("read_liberty -ignore_miss_func %s; " % library for library in liberty_files)
    subprocess.run(["yosys", "-q", "-p", commands + "write_verilog -noattr " + path], check=True)
    defined = set(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))
    gates = []
    for library in liberty_files:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        gates += re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", text)
    with open(os.path.join(work, "clock_gates.v"), "w") as out:
        for gate in sorted(set(gates) - defined):
            out.write("module %s (input CLK, input ENA, input SE, output GCLK);\n"
                      "  clock_gate_latch gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n" % gate)
    missing = sorted(cell for cell in used if cell not in defined and cell not in gates)
    return [path, os.path.join(work, "clock_gates.v"), clock_gate_model], missing


def bench(top, module, chains, clocks, work):
    """A testbench that shifts random bits into every chain at once and compares what comes out."""
    random.seed(1)
    longest = max(length for _, _, length, _ in chains)
    shifts = longest + EXTRA_BITS
    lines = ["module scan_shift_tb;", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    lines.append("  localparam int SHIFTS = %d;" % shifts)
    lines.append("  logic clock = 1'b0;")
    connections = []
    for port in module.ports:
        direction, high = module.declarations[port]
        width = "[%d:0] " % high if high is not None else ""
        if port in clocks:
            connections.append("    .%s(clock)" % port)
        elif direction == "input":
            value = "1'b1" if port in ("scan_en", "test_mode") else "'0"
            lines.append("  logic %s%s = %s;" % (width, port, value))
            connections.append("    .%s(%s)" % (port, port))
        else:
            lines.append("  wire %s%s;" % (width, port))
            connections.append("    .%s(%s)" % (port, port))
    lines += ["", "  %s dut (" % top, ",\n".join(connections), "  );", ""]
    for index, (scan_in, scan_out, length, inverted) in enumerate(chains):
        bits = "".join(random.choice("01") for _ in range(shifts))
        lines.append("  localparam bit [%d:0] PATTERN%d = %d'b%s;" % (shifts - 1, index, shifts, bits[::-1]))
    lines += ["", "  int early [%d];" % len(chains), "  int wrong [%d];" % len(chains), "",
              "  initial begin", "    for (int k = 0; k < SHIFTS; k++) begin"]
    for index, (scan_in, scan_out, length, inverted) in enumerate(chains):
        lines.append("      %s = PATTERN%d[k];" % (scan_in, index))
    lines += ["      #2.5 clock = 1'b1;", "      #2.5 clock = 1'b0;"]
    for index, (scan_in, scan_out, length, inverted) in enumerate(chains):
        lines += ["      if (k + 1 < %d) begin" % length,
                  "        if (!$isunknown(%s)) early[%d]++;" % (scan_out, index),
                  "      end else if (%s !== (PATTERN%d[k + 1 - %d] ^ 1'b%d)) begin" % (scan_out, index, length, inverted),
                  "        wrong[%d]++;" % index,
                  "        if (wrong[%d] <= 5) $display(\"mismatch: %s after shift %%0d is %%b\", k + 1, %s);"
                  % (index, scan_out, scan_out),
                  "      end"]
    lines.append("    end")
    for index, (scan_in, scan_out, length, inverted) in enumerate(chains):
        lines.append("    $display(\"chain %s to %s: %d flops, %%0d known bits before shift %d, %%0d of %d bits wrong after it\", "
                     "early[%d], wrong[%d]);" % (scan_in, scan_out, length, length, EXTRA_BITS, index, index))
    condition = " || ".join("early[%d] != 0 || wrong[%d] != 0" % (index, index) for index in range(len(chains)))
    lines += ["    if (%s) $display(\"SCAN FAIL\");" % condition, "    else $display(\"SCAN PASS\");", "    $finish;",
              "  end", "", "endmodule", ""]
    path = os.path.join(work, "scan_shift_tb.sv")
    open(path, "w").write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="the stitched netlist, then any block netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port driven at the shift period")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="models of the macros")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the simulator, without files and top")
    arguments = parser.parse_args()

    for path in arguments.netlist:
        if not os.path.isfile(path):
            print("scan shift: missing input %s" % path)
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        print("scan shift: no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))
        return 1
    module = modules[arguments.top]

    # chains from the netlist, one for each scan_in bit
    direction, high = module.declarations.get("scan_in", (None, None))
    if direction is None:
        print("scan shift: %s has no scan_in port" % arguments.top)
        return 1
    ends = [("scan_in[%d]" % bit, "scan_out[%d]" % bit) for bit in range(high + 1)] if high is not None else [("scan_in", "scan_out")]
    chains = []
    known = {}
    for scan_in, scan_out in ends:
        try:
            length, inverted = trace(modules, module, scan_in, scan_out, known)
        except ValueError as error:
            print("scan shift: %s does not trace: %s" % (scan_in, error))
            return 1
        chains.append((scan_in, scan_out, length, int(inverted)))
        print("chain %s: %d flops, %s to %s" % (scan_in, length, "inverting" if inverted else "not inverting", scan_out))

    used = {cell for netlist in modules.values() for cell, _, _ in netlist.instances} - set(modules) - {"assign"}
    used -= {os.path.basename(model).split(".")[0] for model in arguments.model}
    files, missing = cell_models(arguments.work, arguments.liberty, arguments.clock_gate_model, used)
    if missing:
        print("scan shift: no model for %s" % " ".join(missing))
        return 1
    physical = {cell for netlist in modules.values() for cell in netlist.physical} - used - set(modules)
    if physical:
        empty = os.path.join(arguments.work, "physical_cells.v")
        open(empty, "w").write("".join("module %s();\nendmodule\n" % cell for cell in sorted(physical)))
        files.append(empty)
    files += arguments.model + arguments.netlist
    files.append(bench(arguments.top, module, chains, set(arguments.clock), arguments.work))
    file_list = os.path.join(arguments.work, "files.f")
    open(file_list, "w").write("\n".join(os.path.abspath(path) for path in files) + "\n")

    log = os.path.join(arguments.work, "scan_shift.log")
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    results = [line.rstrip() for line in open(log) if line.startswith(("chain ", "mismatch:", "SCAN "))]
    print("\n".join(results))
    if status != 0 or not results or results[-1] != "SCAN PASS":
        print("scan shift: FAIL (simulator exit %d, log %s)" % (status, log))
        return 1
    print("scan shift: PASS, %s" % ", ".join("%d flops" % chain[2] for chain in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
