#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a bte_top netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "scripts" / "scan_shift_sim.sv"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = ["fakeregfile_64x64", "fakeram7_128x64", "fakeram7_256x32"]
SCAN_PORTS = {"scan_clk", "scan_mode", "scan_enable", "scan_in"}

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Failure(Exception):
    pass


# Netlist
# Connections are kept as their tokens joined by spaces, which is also valid
# Verilog for escaped names, so a port bit reads "scan_out [ 3 ]".

def port_bit(name, index):
    return f"{name} [ {index} ]"


class Netlist:
    def __init__(self, path, top):
        text = path.read_text()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.header = None
        self.declarations = []
        self.ports = {}
        self.assigns = {}
        self.instances = {}
        position = 0

        def statement():
            nonlocal position
            start = position
            while tokens[position] != ";":
                position += 1
            position += 1
            return tokens[start:position - 1]

        while position < len(tokens) and self.header is None:
            if tokens[position] == "module" and tokens[position + 1] == top:
                self.header = statement()
            else:
                position += 1
        if self.header is None:
            raise Failure(f"{path}: no module {top}")

        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                words = statement()
                self.declarations.append(words)
                if token == "wire":
                    continue
                width = 1
                if words[1] == "[":
                    width = abs(int(words[2]) - int(words[4])) + 1
                    words = words[6:]
                else:
                    words = words[1:]
                for name in words:
                    if name != ",":
                        self.ports[name] = (token, width)
            elif token == "assign":
                words = statement()
                equals = words.index("=")
                self.assigns[" ".join(words[1:equals])] = " ".join(words[equals + 1:])
            else:
                master, name = tokens[position], tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise Failure(f"{path}: cannot read the statement at {master} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        raise Failure(f"{path}: instance {name} has a connection that is not by name")
                    pin = tokens[position + 1]
                    depth = 0
                    position += 3
                    start = position
                    while depth or tokens[position] != ")":
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    pins[pin] = " ".join(tokens[start:position])
                    position += 1
                if tokens[position + 1] != ";":
                    raise Failure(f"{path}: instance {name} does not end with ';'")
                position += 2
                self.instances[name] = (master, pins)

    def write(self, path, names, ties):
        used = {token for name in names for net in self.instances[name][1].values() for token in net.split()}
        used |= {token for left, right in self.assigns.items() for token in (left + " " + right).split()}
        with open(path, "w") as stream:
            stream.write(" ".join(self.header) + " ;\n")
            for words in self.declarations:
                if words[0] != "wire" or used.intersection(words):
                    stream.write("  " + " ".join(words) + " ;\n")
            for left, right in self.assigns.items():
                stream.write(f"  assign {left} = {right} ;\n")
            for name in names:
                master, pins = self.instances[name]
                connections = []
                for pin, net in pins.items():
                    if (master[:3], pin) in ties:
                        net = "1'b0"
                    connections.append(f".{pin}({net} )")
                stream.write(f"  {master} {name} ({', '.join(connections)});\n")
            stream.write("endmodule\n")


# Cell models
# Standard cells come from the kit's Liberty functions through Yosys. The ICG
# has a statetable that read_liberty leaves out, so its latch is written here.
# The macros are empty modules, so their outputs read 0 and are never used in
# shift.

ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def write_models(masters, folder, log):
    flavours = sorted({match.group(1) for master in masters
                       if (match := re.search(r"_ASAP7_75t_(\w+)$", master))})
    libraries = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise Failure(f"no Liberty flavour for cells ending _{flavour}")
        for family in FAMILIES:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_SS_nldm_2*"))
            if not found:
                raise Failure(f"no {family} {FLAVOURS[flavour]} SS Liberty under {PLATFORM}")
            libraries.append(found[0])
    macro_libraries = [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS if macro in masters]

    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [f"write_verilog -noattr {folder / 'cells.v'}", "design -reset"]
    script += [f"read_liberty -lib {library}" for library in macro_libraries]
    script += [f"write_verilog -noattr -blackboxes {folder / 'macros.v'}"]
    (folder / "models.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(folder / "models.ys")], log, 600)

    text = (folder / "cells.v").read_text() + (folder / "macros.v").read_text()
    outputs = {}
    for module, body in re.findall(r"^module (\S+)\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        outputs[module] = set(re.findall(r"^\s*output (?:\[[^]]*\] )?(\w+);", body, re.M))
    gates = [master for master in masters if master.startswith("ICG") and master not in outputs]
    (folder / "gates.v").write_text("".join(ICG_MODEL.format(name=gate) for gate in gates))
    for gate in gates:
        outputs[gate] = {"GCLK"}
    return outputs


# Chains
# Each chain is traced back from scan_out[i] to scan_in[i] through buffers
# and inverters, SI to QN of the flop before. Every SDFH inverts, so the
# parity of the chain is its flops plus its inverters.

def find_drivers(netlist, outputs):
    drivers = {}
    doubled = set()
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                if net in drivers:
                    doubled.add(net)
                drivers[net] = (name, master, pin)
    return drivers, doubled


def trace_chains(netlist, chains, drivers):
    traced = {}
    for index in range(chains):
        net = port_bit("scan_out", index)
        flops = []
        inverters = 0
        visited = set()
        problem = None
        while net != port_bit("scan_in", index):
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net not in drivers:
                problem = f"{net.replace(' ', '')} has no driver"
                break
            name, master, pin = drivers[net]
            if name in visited:
                problem = f"loops at {name}"
                break
            visited.add(name)
            pins = netlist.instances[name][1]
            if master.startswith("SDFH") and pin == "QN":
                flops.append(name)
                net = pins.get("SI", "")
            elif master.startswith(("BUF", "HB")):
                net = pins.get("A", "")
            elif master.startswith("INV"):
                inverters += 1
                net = pins.get("A", "")
            else:
                problem = f"{net.replace(' ', '')} is driven by {name} ({master})"
                break
        traced[index] = {"flops": flops[::-1], "inverters": inverters, "problem": problem}
    return traced


# Shift cone
# Only cells that reach a CLK, SE or SI pin, a clock gate's CLK or SE, or a
# scan_out are simulated. With SE high an SDFH ignores D and a clock gate
# ignores ENA, so both are tied low: a flop whose SE is not high then loads
# constants and its chain fails.
SHIFT_TIES = {("SDF", "D"), ("ICG", "ENA")}


def shift_cone(netlist, chains, outputs, drivers):
    kept = set()
    nets = [port_bit("scan_out", index) for index in range(chains)]
    for name, (master, pins) in netlist.instances.items():
        if master.startswith(("SDFH", "ICG")):
            kept.add(name)
            nets += [net for pin, net in pins.items() if (master[:3], pin) not in SHIFT_TIES
                     and pin not in outputs[master]]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.assigns:
            nets.append(netlist.assigns[net])
        if net not in drivers or drivers[net][0] in kept:
            continue
        name, master, pin = drivers[net]
        kept.add(name)
        nets += [other for pin, other in netlist.instances[name][1].items() if pin not in outputs[master]]
    return [name for name in netlist.instances if name in kept]


def run(command, log, timeout):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (see {log})")
    if result.returncode:
        raise Failure(f"{command[0]} failed with code {result.returncode} (see {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="Verilog netlist, or a database to write one from")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "scan_sim")
    parser.add_argument("--top", default="bte_top")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--bits", type=int, default=256, help="bits compared at each scan_out")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    arguments = parser.parse_args()
    started = time.time()
    work = arguments.work.resolve()
    log = work / "scan_shift_sim.log"

    try:
        if not arguments.netlist.is_file():
            raise Failure(f"no netlist at {arguments.netlist}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        log.write_text("")
        source = arguments.netlist.resolve()
        if source.suffix == ".odb":
            source = work / "netlist.v"
            (work / "netlist.tcl").write_text(f"read_db {arguments.netlist.resolve()}\nwrite_verilog {source}\n")
            run(["openroad", "-no_init", "-exit", "-threads", "1", str(work / "netlist.tcl")], log, 600)

        netlist = Netlist(source, arguments.top)
        for port, direction in (("scan_in", "input"), ("scan_out", "output")):
            if netlist.ports.get(port) != (direction, arguments.chains):
                raise Failure(f"{arguments.top} has no {direction} {port}[{arguments.chains - 1}:0]")
        masters = {master for master, pins in netlist.instances.values()}
        connected = {master for master, pins in netlist.instances.values() if pins}
        outputs = write_models(masters, work, log)
        missing = sorted(master for master in connected if master not in outputs)
        if missing:
            raise Failure(f"no model for {', '.join(missing)}")
        empty = sorted(masters - connected - set(outputs))
        (work / "empty.v").write_text("".join(f"module {master} ();\nendmodule\n" for master in empty))
        outputs.update({master: set() for master in empty})

        drivers, doubled = find_drivers(netlist, outputs)
        traced = trace_chains(netlist, arguments.chains, drivers)
        scan_flops = {name for name, (master, pins) in netlist.instances.items() if master.startswith("SDFH")}
        chained = [flop for chain in traced.values() for flop in chain["flops"]]
        off_chain = scan_flops - set(chained)
        repeated = len(chained) - len(set(chained))
        if arguments.full:
            simulated = work / "netlist.v"
            if source != simulated:
                shutil.copy(source, simulated)
            cells = len(netlist.instances)
        else:
            simulated = work / "shift_cone.v"
            names = shift_cone(netlist, arguments.chains, outputs, drivers)
            netlist.write(simulated, names, SHIFT_TIES)
            cells = len(names)

        # Bench settings
        lines = []
        for name, (direction, width) in netlist.ports.items():
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"logic {vector}{name};")
        lines.append("initial begin")
        for name, (direction, width) in netlist.ports.items():
            if direction == "input" and name not in SCAN_PORTS:
                lines.append(f"  {name} = '0;")
        lines.append("end")
        lengths = [0 if traced[index]["problem"] else len(traced[index]["flops"]) for index in range(arguments.chains)]
        parities = [(len(traced[index]["flops"]) + traced[index]["inverters"]) % 2 for index in range(arguments.chains)]
        lines.append(f"localparam int CHAINS = {arguments.chains};")
        lines.append(f"localparam int CHECKED_BITS = {arguments.bits};")
        lines.append("localparam bit [32 * CHAINS - 1:0] LENGTHS = {"
                     + ", ".join(f"32'd{length}" for length in reversed(lengths)) + "};")
        lines.append(f"localparam bit [CHAINS - 1:0] INVERTED = {arguments.chains}'b"
                     + "".join(map(str, reversed(parities))) + ";")
        (work / "scan_shift_sim.svh").write_text("\n".join(lines) + "\n")

        # Build and run
        sources = [work / "cells.v", work / "gates.v", work / "macros.v", work / "empty.v", simulated, BENCH]
        run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_sim",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
             "--Mdir", str(work / "obj"), f"-I{work}", "-CFLAGS", "-O0", *map(str, sources)],
            log, arguments.timeout)
        built = time.time()
        run([str(work / "obj" / "Vscan_shift_sim")], work / "run.log", arguments.timeout)
        ran = time.time()
        results = {}
        report = (work / "run.log").read_text()
        for line in report.splitlines():
            if match := re.match(r"chain (\d+) compared (\d+) mismatched (\d+) first (-?\d+)$", line):
                results[int(match.group(1))] = tuple(map(int, match.groups()[1:]))
        if len(results) != arguments.chains or "shift done" not in report:
            raise Failure(f"the simulation ended without its results (see {work / 'run.log'})")
    except Failure as problem:
        print(f"Scan shift: {problem}")
        print("SCAN SHIFT FAIL")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'parity':>6} {'compared':>8} {'mismatched':>10}  result")
    passed = 0
    for index in range(arguments.chains):
        chain = traced[index]
        if chain["problem"]:
            print(f"{index:>5} {'-':>6} {'-':>9} {'-':>6} {'-':>8} {'-':>10}  FAIL: not traced, {chain['problem']}")
            continue
        compared, mismatched, first = results[index]
        good = compared >= arguments.bits and mismatched == 0
        passed += good
        note = "PASS" if good else f"FAIL: first mismatch in cycle {first}" if mismatched else "FAIL: too few bits"
        print(f"{index:>5} {len(chain['flops']):>6} {chain['inverters']:>9} {parities[index]:>6} "
              f"{compared:>8} {mismatched:>10}  {note}")
    print(f"Scan shift: {len(scan_flops)} scan flops, {len(chained)} on chains, {len(off_chain)} on none, "
          f"{repeated} repeated, {len(doubled)} nets with two drivers")
    print(f"Scan shift: {cells} of {len(netlist.instances)} cells simulated, models and build {built - started:.0f} s, "
          f"simulation {ran - built:.0f} s")
    good = passed == arguments.chains and not off_chain and not repeated and not doubled
    print("SCAN SHIFT PASS" if good else "SCAN SHIFT FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
