#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a bte_top netlist, and leave shift through the resets."""

import argparse
import heapq
import os
import re
import shutil
import signal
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

    def write(self, path, names, ties, expressions=None):
        expressions = expressions or {}
        used = {token for name in names for net in self.instances[name][1].values() for token in net.split()}
        used |= {token for left, right in self.assigns.items() for token in (left + " " + right).split()}

        # The clock trunk names each buffer after the net it drives, which
        # Verilator refuses, so such a buffer is renamed. A register is never
        # renamed, since the benches find registers by name.
        wires = {token for words in self.declarations for token in words[1:]}
        renamed = {}
        for name in names:
            if name in wires:
                if self.instances[name][0].startswith(("DFF", "SDF", "DHL", "DLL")):
                    raise Failure(f"register {name} has the name of a net")
                renamed[name] = name + "_cell"
        with open(path, "w") as stream:
            stream.write(" ".join(self.header) + " ;\n")
            for words in self.declarations:
                if words[0] != "wire" or used.intersection(words):
                    stream.write("  " + " ".join(words) + " ;\n")
            for left, right in self.assigns.items():
                stream.write(f"  assign {left} = {right} ;\n")
            for name in names:
                master, pins = self.instances[name]
                if not pins:
                    continue
                if master in expressions and all(pins.get(pin) for pin in expressions[master][0]):
                    inputs, functions = expressions[master]
                    for output, tokens in functions.items():
                        if pins.get(output):
                            expression = " ".join(f"({pins[token]} )" if token in inputs else token for token in tokens)
                            stream.write(f"  assign {pins[output]} = {expression} ;\n")
                    continue
                connections = []
                for pin, net in pins.items():
                    if (master[:3], pin) in ties:
                        net = "1'b0"
                    connections.append(f".{pin}({net} )")
                stream.write(f"  {master} {renamed.get(name, name)} ({', '.join(connections)});\n")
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


# Combinational cells go into the simulated netlists as one assignment per
# output, the model's internal wires substituted, so that Verilator's front
# end reads one expression per net instead of a copy of the module with its
# wires. A model with a register, or an output it does not assign, stays a cell.
def cell_expressions(path):
    expressions = {}
    for module, body in re.findall(r"^module (\S+)\(.*?\);(.*?)^endmodule", path.read_text(), re.S | re.M):
        if re.search(r"^\s*(always|reg)\b", body, re.M):
            continue
        inputs = set(re.findall(r"^\s*input (\w+);", body, re.M))
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        assigns = dict(re.findall(r"^\s*assign (\w+) = (.*?);$", body, re.M))
        resolved = {}

        def resolve(name, through):
            if name in inputs:
                return [name]
            if name not in assigns or name in through:
                return None
            if name not in resolved:
                tokens = EXPRESSION.findall(assigns[name])
                if "".join(tokens) != assigns[name].replace(" ", ""):
                    return None
                expression = []
                for token in tokens:
                    if re.fullmatch(r"[A-Za-z_]\w*", token):
                        inner = resolve(token, through | {name})
                        if inner is None:
                            return None
                        expression += ["(", *inner, ")"]
                    else:
                        expression.append(token)
                resolved[name] = expression
            return resolved[name]

        functions = {output: resolve(output, set()) for output in outputs}
        if outputs and None not in functions.values():
            expressions[module] = (inputs, functions)
    return expressions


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


# Reset analysis
# Each cell is evaluated on three values, coded as the pair (may be 0, may be
# 1): 0 is 1, 1 is 2 and unknown is 3. Every flop starts unknown and takes its
# next state until nothing changes, with scan_mode, scan_enable and the reset
# pins low and every other input and macro output unknown. Evaluation only ever resolves unknowns, so
# the result does not depend on the order, and the flops left at 0 or 1 are
# those that the resets clear from any state.
ZERO, ONE, UNKNOWN = 1, 2, 3
LOGIC = {ZERO: "0", ONE: "1"}
SEQUENTIAL = ("DFFH", "DFFL", "SDFH", "SDFL", "DFFASR", "DHL", "DLL", "ICG")
CLOCK_BUFFERS = ("BUF", "HB", "INV", "CKINV")
CLOCK_MUX = "AO22"


def t_not(a):
    return ((a & 1) << 1) | (a >> 1)


def t_and(a, b):
    return (a & b & 2) | ((a | b) & 1)


def t_or(a, b):
    return ((a | b) & 2) | (a & b & 1)


def t_xor(a, b):
    return UNKNOWN if UNKNOWN in (a, b) else ONE if a != b else ZERO


def t_mux(select, one, zero):
    return zero if select == ZERO else one if select == ONE else one | zero


EXPRESSION = re.compile(r"\s*(1'[bh][01]|\w+|[~&|^()])")


def translate(expression, module):
    tokens = EXPRESSION.findall(expression)
    if "".join(tokens) != expression.replace(" ", ""):
        raise Failure(f"cell model {module}: cannot read '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def chain(operator, function, operand):
        left = operand()
        while peek() == operator:
            take()
            left = f"{function}({left}, {operand()})"
        return left

    def unary():
        token = take()
        if token == "~":
            return f"t_not({unary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Failure(f"cell model {module}: unbalanced '{expression}'")
            return inner
        if re.fullmatch(r"1'[bh][01]", token):
            return "ONE" if token.endswith("1") else "ZERO"
        if re.fullmatch(r"\w+", token):
            return token
        raise Failure(f"cell model {module}: unexpected '{token}' in '{expression}'")

    def either():
        return chain("|", "t_or", lambda: chain("^", "t_xor", lambda: chain("&", "t_and", unary)))

    result = either()
    if position != len(tokens):
        raise Failure(f"cell model {module}: cannot read '{expression}'")
    return result


def read_functions(path):
    functions = {}
    helpers = {"t_not": t_not, "t_and": t_and, "t_or": t_or, "t_xor": t_xor, "ZERO": ZERO, "ONE": ONE}
    for module, body in re.findall(r"^module (\S+)\(.*?\);(.*?)^endmodule", path.read_text(), re.S | re.M):
        if "always" in body or module.startswith(SEQUENTIAL):
            continue
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        assigns = {left: translate(right, module)
                   for left, right in re.findall(r"^\s*assign (\w+) = (.*?);$", body, re.M)}
        ordered = []
        placed = set(inputs)
        while len(ordered) < len(assigns):
            ready = [left for left, right in assigns.items() if left not in placed
                     and set(re.findall(r"\b(?!t_|ZERO\b|ONE\b)\w+", right)) <= placed]
            if not ready:
                raise Failure(f"cell model {module}: assignments form a loop")
            ordered += ready
            placed |= set(ready)
        lines = [f"def cell({', '.join(inputs)}):"]
        lines += [f"    {output} = {UNKNOWN}" for output in outputs if output not in assigns]
        lines += [f"    {left} = {assigns[left]}" for left in ordered]
        lines.append(f"    return ({''.join(output + ', ' for output in outputs)})")
        scope = dict(helpers)
        exec("\n".join(lines), scope)
        functions[module] = (inputs, outputs, scope["cell"])
    return functions


class ResetModel:
    def __init__(self, netlist, functions, outputs, drivers):
        self.index = {"1'b0": 0, "1'b1": 1}
        self.fixed = {0: ZERO, 1: ONE}
        self.netlist = netlist
        self.nodes = []
        self.flops = []
        driven = {}

        def net(name):
            if name not in self.index:
                if re.fullmatch(r"\d*'[bhdo]\w+", name):
                    raise Failure(f"netlist constant {name} is not a single bit")
                self.index[name] = len(self.index)
            return self.index[name]

        for left, right in netlist.assigns.items():
            driven[net(left)] = len(self.nodes)
            self.nodes.append((None, [net(right)], [net(left)]))
        for name, (master, pins) in netlist.instances.items():
            if master.startswith(SEQUENTIAL):
                if master.startswith("ICG"):
                    continue
                output = "QN" if "QN" in outputs.get(master, ()) else "Q"
                data = {pin: net(pins[pin]) if pins.get(pin) else None
                        for pin in ("D", "SI", "SE", "RESETN", "SETN")}
                needed = ["D"] + (["SE", "SI"] if master.startswith("SDF") else [])
                needed += ["RESETN", "SETN"] if master.startswith("DFFASR") else []
                if any(data[pin] is None for pin in needed):
                    raise Failure(f"flop {name} has an open {', '.join(pin for pin in needed if data[pin] is None)}")
                root, gates = self.clock_source(name, pins.get("CLK", ""), drivers)
                enables = [(net(netlist.instances[gate][1]["ENA"]), net(netlist.instances[gate][1]["SE"]))
                           for gate in gates]
                self.flops.append((name, master, output, data, enables, root,
                                   net(pins[output]) if pins.get(output) else None))
            elif master in functions:
                inputs, cell_outputs, function = functions[master]
                missing = [pin for pin in inputs if pin not in pins]
                if missing and any(pins.get(pin) for pin in cell_outputs):
                    raise Failure(f"{name} ({master}) has no connection on {', '.join(missing)}")
                if missing:
                    continue
                node_outputs = [net(pins[pin]) if pins.get(pin) else None for pin in cell_outputs]
                for output in node_outputs:
                    if output is not None:
                        driven[output] = len(self.nodes)
                self.nodes.append((function, [net(pins[pin]) for pin in inputs], node_outputs))
            elif master not in MACROS and any(pins.get(pin) for pin in outputs.get(master, ())):
                raise Failure(f"no function for {name} ({master})")
        self.size = len(self.index)

        # Levels of the combinational nodes
        self.level = [0] * len(self.nodes)
        waiting = [0] * len(self.nodes)
        self.fanout = [[] for _ in range(self.size)]
        self.flop_fanout = [[] for _ in range(self.size)]
        for number, (function, inputs, node_outputs) in enumerate(self.nodes):
            for source in inputs:
                self.fanout[source].append(number)
                if source in driven:
                    waiting[number] += 1
        ready = [number for number in range(len(self.nodes)) if not waiting[number]]
        self.order = []
        while ready:
            number = ready.pop()
            self.order.append(number)
            for output in self.nodes[number][2]:
                if output is None:
                    continue
                for other in self.fanout[output]:
                    self.level[other] = max(self.level[other], self.level[number] + 1)
                    waiting[other] -= 1
                    if not waiting[other]:
                        ready.append(other)
        if len(self.order) != len(self.nodes):
            raise Failure(f"{len(self.nodes) - len(self.order)} cells lie on combinational loops")
        self.order.sort(key=lambda number: self.level[number])
        for number, (name, master, output, data, enables, root, out) in enumerate(self.flops):
            for source in [pin for pin in data.values() if pin is not None] + [pin for pair in enables for pin in pair]:
                self.flop_fanout[source].append(number)

    def clock_source(self, flop, net, drivers):
        gates = []
        visited = set()
        while True:
            if net in visited or not net:
                raise Failure(f"clock of {flop} cannot be traced")
            visited.add(net)
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if self.netlist.ports.get(net, ("",))[0] == "input":
                return net, gates
            if net not in drivers:
                raise Failure(f"clock of {flop}: {net} has no driver")
            name, master, pin = drivers[net]
            pins = self.netlist.instances[name][1]
            if master.startswith("ICG"):
                gates.append(name)
                net = pins.get("CLK", "")
            elif master.startswith(CLOCK_BUFFERS):
                net = pins.get("A", "")
            elif master.startswith(CLOCK_MUX):
                net = pins.get("A1", "")
            else:
                raise Failure(f"clock of {flop} passes {name} ({master})")

    def next_state(self, flop, values):
        name, master, output, data, enables, root, out = flop
        current = values[out] if out is not None else UNKNOWN
        if master.startswith(("SDFH", "SDFL")):
            loaded = t_mux(values[data["SE"]], values[data["SI"]], values[data["D"]])
        else:
            loaded = values[data["D"]]
        if output == "QN":
            loaded = t_not(loaded)
        enable = ONE
        for gate_enable, test_enable in enables:
            enable = t_and(enable, t_or(values[gate_enable], values[test_enable]))
        clocked = t_mux(enable, loaded, current)
        if master.startswith("DFFASR"):
            clear, preset = values[data["RESETN"]], values[data["SETN"]]
            if (clear, preset) == (ZERO, ONE):
                return ONE if output == "QN" else ZERO
            if (clear, preset) == (ONE, ZERO):
                return ZERO if output == "QN" else ONE
            if (clear, preset) != (ONE, ONE):
                return UNKNOWN
        return clocked

    def solve(self, inputs):
        values = [UNKNOWN] * self.size
        for net, value in self.fixed.items():
            values[net] = value
        for name, value in inputs.items():
            if name not in self.index:
                raise Failure(f"input {name} reaches no cell")
            values[self.index[name]] = value

        def evaluate(number):
            function, node_inputs, node_outputs = self.nodes[number]
            results = (values[node_inputs[0]],) if function is None else function(*[values[source] for source in node_inputs])
            changed = []
            for output, result in zip(node_outputs, results):
                if output is not None and values[output] != result:
                    values[output] = result
                    changed.append(output)
            return changed

        for number in self.order:
            evaluate(number)
        dirty = set(range(len(self.flops)))
        while dirty:
            pending = []
            for number in sorted(dirty):
                flop = self.flops[number]
                state = self.next_state(flop, values)
                out = flop[6]
                if out is None or state == values[out]:
                    continue
                if state & ~values[out]:
                    raise Failure(f"reset analysis: {flop[0]} left a resolved value")
                values[out] = state
                pending.append(out)
            dirty = set()
            nodes = []
            for net in pending:
                dirty.update(self.flop_fanout[net])
                for number in self.fanout[net]:
                    heapq.heappush(nodes, (self.level[number], number))
            evaluated = set()
            while nodes:
                level, number = heapq.heappop(nodes)
                if number in evaluated:
                    continue
                evaluated.add(number)
                for output in evaluate(number):
                    dirty.update(self.flop_fanout[output])
                    for other in self.fanout[output]:
                        heapq.heappush(nodes, (self.level[other], other))
        return {flop[0]: values[flop[6]] if flop[6] is not None else self.next_state(flop, values)
                for flop in self.flops}


# Exit from shift
# Times are in ns from a point at which the three functional clocks are all
# low; their periods divide GRID, so each exit starts from the same phases.
# Each reset pin is held for its minimum length after the fall of scan_mode,
# as the specification gives it (Clocks, resets and modes, Resets). The
# reference exit, from another random load, holds every reset REFERENCE_EXTRA
# longer, and the flops that the resets clear must agree with it SETTLE after
# the last release.
# ahb_hresetn rises 2.25 ns after an hclk edge, past its 2.0 ns input budget.
# Without cell delays that is the same as rising with the edge, and the length
# stays exactly 12 ns.
CLOCK_PERIODS = {"core_clk": 1.0, "hclk": 4.0, "steer_clk": 3.2}
GRID = 16.0
RESETS = {"core_rst_n": ("core_clk", 16.0), "steer_rst_n": ("steer_clk", 16.0), "ahb_hresetn": ("hclk", 12.0)}
SYNCHRONISED = ("core_rst_n", "steer_rst_n")
RESET_FALL = -4.25
MODE_FALL = 0.25
SETTLE = 32.0
REFERENCE_EXTRA = 8 * GRID
CONTROL_OUTPUTS = {"demod_handover_valid": 0, "steer_valid": 0, "ahb_hreadyout": 1, "ahb_hresp": 0}
FUNCTIONAL = {"scan_mode": ZERO, "scan_enable": ZERO}


def exit_schedule():
    return {"mode_fall": MODE_FALL, **{reset: MODE_FALL + length for reset, (clock, length) in RESETS.items()}}


def near_edge(moment, clock):
    offset = moment % (CLOCK_PERIODS[clock] / 2)
    return min(offset, CLOCK_PERIODS[clock] / 2 - offset) < 0.049


def check_schedule(schedule):
    mode_fall = schedule["mode_fall"]
    for clock, period in CLOCK_PERIODS.items():
        if near_edge(mode_fall, clock) or mode_fall % period > period / 2:
            raise Failure(f"exit schedule: scan_mode falls at {mode_fall} ns while {clock} is not low")
    for reset, (clock, length) in RESETS.items():
        for what, moment in (("falls", RESET_FALL), ("rises", schedule[reset])):
            if near_edge(moment, clock):
                raise Failure(f"exit schedule: {reset} {what} at {moment} ns, on an edge of {clock}")
            if abs(moment - mode_fall) < 0.049:
                raise Failure(f"exit schedule: {reset} {what} with scan_mode")


def write_exit_settings(path, netlist, results, chains, longest, checked, schedule, seed):
    driven = set(CLOCK_PERIODS) | set(RESETS) | SCAN_PORTS
    reference = {reset: moment + REFERENCE_EXTRA for reset, moment in exit_schedule().items() if reset != "mode_fall"}
    lines = []
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"logic {vector}{name};")
    lines.append("initial begin")
    for name, (direction, width) in netlist.ports.items():
        if direction == "input" and name not in driven:
            lines.append(f"  {name} = '0;")
    lines.append("end")
    lines.append(f"localparam int CHAINS = {chains};")
    lines.append(f"localparam int SHIFT_CYCLES = {longest + 8};")
    lines.append(f"localparam int CHECKED = {len(checked)};")
    lines.append(f"localparam int SEED = {seed};")
    lines.append(f'localparam string RESULTS = "{results}/";')
    lines.append(f"localparam realtime GRID = {GRID};")
    for clock, period in CLOCK_PERIODS.items():
        lines.append(f"localparam realtime {clock.upper()}_HALF = {period / 2};")
    lines.append(f"localparam realtime RESET_FALL = {RESET_FALL};")
    lines.append(f"localparam realtime MINIMUM_MODE_FALL = {schedule['mode_fall']};")
    lines.append(f"localparam realtime REFERENCE_MODE_FALL = {MODE_FALL};")
    for reset, short in (("core_rst_n", "CORE"), ("steer_rst_n", "STEER"), ("ahb_hresetn", "AHB")):
        lines.append(f"localparam realtime MINIMUM_{short}_RELEASE = {schedule[reset]:.3f};")
        lines.append(f"localparam realtime REFERENCE_{short}_RELEASE = {reference[reset]:.3f};")
    lines.append(f"localparam realtime REFERENCE_IN_RESET = {min(reference.values()) - 0.1:.3f};")
    lines.append(f"localparam realtime REFERENCE_EXTRA = {REFERENCE_EXTRA};")
    lines.append(f"localparam realtime FINAL_SAMPLE = {max(exit_schedule().values()) + SETTLE:.3f};")
    lines.append("logic checked_state [CHECKED];")
    for number, (name, pin) in enumerate(checked):
        separator = " " if name.startswith("\\") else ""
        lines.append(f"assign checked_state[{number}] = dut.{name}{separator}.{pin};")
    lines.append("task automatic show_outputs(input string run);")
    for name, (direction, width) in netlist.ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f'  $display("output %s {name} %h", run, {name});')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def read_snapshot(path, count):
    if not path.is_file():
        raise Failure(f"the exit simulation wrote no {path.name}")
    values = [line.strip() for line in path.read_text().splitlines()
              if line.strip() and not line.startswith(("//", "@"))]
    if len(values) != count or not set(values) <= {"0", "1"}:
        raise Failure(f"{path.name}: {len(values)} values for {count} flops")
    return values


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"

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


def start(command, log):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        return subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)


def finish(process, log, timeout):
    try:
        code = process.wait(timeout=max(1, timeout))
    except subprocess.TimeoutExpired:
        stop(process)
        raise Failure(f"{process.args[0]} timed out (see {log})")
    if code:
        raise Failure(f"{process.args[0]} failed with code {code} (see {log})")


# Verilator runs the compiler from a wrapper, so the whole group is stopped.
def stop(process):
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()


def reset_analysis(netlist, work, outputs, drivers):
    model = ResetModel(netlist, read_functions(work / "cells.v"), outputs, drivers)
    cleared = {}
    for case, pins in (("all", list(RESETS)), ("synchronised", list(SYNCHRONISED)),
                       ("direct", [reset for reset in RESETS if reset not in SYNCHRONISED])):
        values = model.solve({**FUNCTIONAL, **{pin: ZERO for pin in pins}})
        cleared[case] = {name for name, value in values.items() if value != UNKNOWN}
        if case == "all":
            expected = {name: value for name, value in values.items() if value != UNKNOWN}
    checked = [(flop[0], flop[2], flop[5]) for flop in model.flops if flop[0] in expected]
    return model, cleared, expected, checked


# The exit netlist is written and its front end started as soon as the chains
# are traced, beside the shift build. Its C++ build and simulation wait for
# the chains to shift.
def start_exit(arguments, netlist, work, outputs, drivers, traced, schedule, expressions):
    check_schedule(schedule)
    for port in list(RESETS) + list(CLOCK_PERIODS) + list(CONTROL_OUTPUTS):
        if port not in netlist.ports:
            raise Failure(f"{arguments.top} has no port {port}")
    started = time.time()
    model, cleared, expected, checked = reset_analysis(netlist, work, outputs, drivers)
    if not checked:
        raise Failure("the reset analysis found no flop that the resets clear")
    analysed = time.time()

    longest = max(len(chain["flops"]) for chain in traced.values())
    write_exit_settings(work / "scan_exit_sim.svh", netlist, work, arguments.chains, longest,
                        [(name, pin) for name, pin, root in checked], schedule, arguments.seed)
    simulated = work / "exit_netlist.v"
    netlist.write(simulated, list(netlist.instances), set(), expressions)
    sources = [work / "cells.v", work / "gates.v", work / "macros.v", work / "empty.v", simulated, BENCH]
    process = start(["verilator", "--cc", "--exe", "--main", "--timing", "--verilate-jobs", "1",
                     "--output-groups", str(arguments.threads), "--top-module", "scan_exit_sim",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
                     "-fno-dfg", "--x-initial", "unique", "+define+SCAN_EXIT", "--Mdir", str(work / "exit_obj"),
                     f"-I{work}", "-CFLAGS", "-O0", *map(str, sources)], work / "exit_build.log")
    return {"model": model, "cleared": cleared, "expected": expected, "checked": checked, "process": process,
            "schedule": schedule, "started": started, "analysed": analysed}


def exit_phase(arguments, netlist, work, prepared):
    model, cleared, expected, checked, schedule = (prepared[key] for key in
                                                    ("model", "cleared", "expected", "checked", "schedule"))
    log = work / "exit_build.log"
    finish(prepared["process"], log, arguments.timeout - (time.time() - prepared["analysed"]))
    run(["make", "-C", str(work / "exit_obj"), "-f", "Vscan_exit_sim.mk", "-j", str(arguments.threads)],
        log, arguments.timeout)
    built = time.time()
    run([str(work / "exit_obj" / "Vscan_exit_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
        work / "exit_run.log", arguments.timeout)
    ran = time.time()
    report = (work / "exit_run.log").read_text()
    if "exit done" not in report:
        raise Failure(f"the exit simulation ended without its results (see {work / 'exit_run.log'})")

    count = len(checked)
    value = [LOGIC[expected[name]] for name, pin, root in checked]
    shifted = read_snapshot(work / "minimum_shifted.mem", count)
    in_reset = read_snapshot(work / "reference_in_reset.mem", count)
    leaving = read_snapshot(work / "minimum.mem", count)
    reference = read_snapshot(work / "reference.mem", count)
    ports = {}
    edges = {}
    for line in report.splitlines():
        if match := re.match(r"output (\w+) (\w+) ([0-9a-fA-F]+)$", line):
            ports[match.group(1), match.group(2)] = int(match.group(3), 16)
        elif match := re.match(r"edges (\w+) core_rst_n (\d+) steer_rst_n (\d+) ahb_hresetn (\d+)$", line):
            edges[match.group(1)] = dict(zip(RESETS, map(int, match.groups()[1:])))
    runs = ("minimum", "reference")
    output_names = [name for name, (direction, width) in netlist.ports.items()
                    if direction == "output" and name != "scan_out"]
    if any((run_name, name) not in ports for run_name in runs for name in output_names) or set(edges) != set(runs):
        raise Failure(f"the exit simulation did not show every output and edge count (see {work / 'exit_run.log'})")

    # Judgement
    needed = {reset: int(length / CLOCK_PERIODS[clock] + 1e-6) for reset, (clock, length) in RESETS.items()}
    short_reference = [reset for reset in RESETS if edges["reference"][reset] < needed[reset]]
    loaded = sum(shifted[number] != value[number] for number in range(count))
    unsettled = [number for number in range(count) if in_reset[number] != value[number]]
    differing = [number for number in range(count) if leaving[number] != reference[number]]
    wrong_controls = [f"{name} {run_name} {ports[run_name, name]}" for name, level in CONTROL_OUTPUTS.items()
                      for run_name in runs if ports[run_name, name] != level]
    wrong_outputs = [name for name in output_names if ports["minimum", name] != ports["reference", name]]

    # Report
    print(f"Scan exit: scan_mode falls at {schedule['mode_fall']} ns, "
          + ", ".join(f"{reset} rises at {schedule[reset]:.2f} ns after {edges['minimum'][reset]} "
                      f"{RESETS[reset][0]} edges (minimum {RESETS[reset][1]} ns, {needed[reset]} edges)"
                      for reset in RESETS)
          + f"; the reference holds each {REFERENCE_EXTRA:.0f} ns longer")
    print(f"Scan exit: {len(model.flops)} flops, {count} cleared with every reset pin low "
          f"({len(cleared['synchronised'])} through the reset synchronisers alone, "
          f"{len(cleared['direct'])} by {', '.join(reset for reset in RESETS if reset not in SYNCHRONISED)} alone)")
    units = {}
    for number, (name, pin, root) in enumerate(checked):
        if root not in CLOCK_PERIODS:
            raise Failure(f"{name} is clocked from {root}, not a functional clock")
        entry = units.setdefault(unit_of(name), {clock: 0 for clock in CLOCK_PERIODS} | {"differ": 0})
        entry[root] += 1
        entry["differ"] += leaving[number] != reference[number]
    print(f"{'unit':<16} " + " ".join(f"{clock:>9}" for clock in CLOCK_PERIODS) + f" {'differ':>7}")
    for unit, entry in sorted(units.items()):
        print(f"{unit:<16} " + " ".join(f"{entry[clock]:>9}" for clock in CLOCK_PERIODS) + f" {entry['differ']:>7}")
    print(f"Scan exit: {loaded} of {count} checked flops loaded away from their reset value by the shift")
    print(f"Scan exit: reference before release: {len(unsettled)} of {count} not at the analysed reset value"
          + (f", {', '.join(short_reference)} held too short" if short_reference else ""))
    print(f"Scan exit: {len(differing)} of {count} checked flops differ from the reference {SETTLE:.0f} ns after "
          f"the last release, {len(wrong_outputs)} outputs differ, {len(wrong_controls)} control outputs off "
          f"their reset value ({', '.join(f'{name} {level}' for name, level in CONTROL_OUTPUTS.items())})")
    for number in (unsettled + differing)[:12]:
        name, pin, root = checked[number]
        print(f"  {name.lstrip(chr(92))} {pin}: {value[number]} in reset, reference before release "
              f"{in_reset[number]}, after release minimum {leaving[number]} and reference {reference[number]}")
    for line in wrong_controls + [f"{name} minimum {ports['minimum', name]:x} reference {ports['reference', name]:x}"
                                  for name in wrong_outputs]:
        print(f"  {line}")
    print(f"Scan exit: analysis {prepared['analysed'] - prepared['started']:.0f} s, "
          f"build {built - prepared['analysed']:.0f} s (front end beside the shift), "
          f"simulation {ran - built:.0f} s")
    return (loaded > 0 and not short_reference and not unsettled and not differing
            and not wrong_controls and not wrong_outputs)


def main(argv=None, schedule=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="Verilog netlist, or a database to write one from")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "scan_sim")
    parser.add_argument("--top", default="bte_top")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--bits", type=int, default=256, help="bits compared at each scan_out")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random loads of the exit simulation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    arguments = parser.parse_args(argv)
    background = []
    try:
        return scan_test(arguments, schedule or exit_schedule(), background)
    finally:
        for process in background:
            stop(process)


def scan_test(arguments, schedule, background):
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
        expressions = cell_expressions(work / "cells.v")
        if arguments.full:
            simulated = work / "netlist.v"
            if source != simulated:
                shutil.copy(source, simulated)
            cells = len(netlist.instances)
        else:
            simulated = work / "shift_cone.v"
            names = shift_cone(netlist, arguments.chains, outputs, drivers)
            netlist.write(simulated, names, SHIFT_TIES, expressions)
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

        # Exit front end on one thread, when every chain traces
        prepared = None
        if not off_chain and not repeated and not doubled and not any(chain["problem"] for chain in traced.values()):
            try:
                prepared = start_exit(arguments, netlist, work, outputs, drivers, traced, schedule, expressions)
                background.append(prepared["process"])
            except Failure as problem:
                prepared = problem
        shift_threads = max(1, arguments.threads - (1 if isinstance(prepared, dict) else 0))

        # Build and run
        # Verilator's DFG passes took a third of the front end's time on these
        # netlists and gain nothing in such short simulations, so they are off.
        sources = [work / "cells.v", work / "gates.v", work / "macros.v", work / "empty.v", simulated, BENCH]
        run(["verilator", "--binary", "--timing", "-j", str(shift_threads), "--top-module", "scan_shift_sim",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
             "-fno-dfg", "--Mdir", str(work / "obj"), f"-I{work}", "-CFLAGS", "-O0", *map(str, sources)],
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

    # The exit loads its random states through the chains, so it runs only when they shift
    left = False
    if not good:
        print("Scan exit: not run, since the chains do not shift")
    else:
        try:
            if isinstance(prepared, Failure):
                raise prepared
            left = exit_phase(arguments, netlist, work, prepared)
        except Failure as problem:
            print(f"Scan exit: {problem}")
    print("SCAN EXIT PASS" if left else "SCAN EXIT FAIL")
    print("SCAN SHIFT PASS" if good and left else "SCAN SHIFT FAIL")
    return 0 if good and left else 1


if __name__ == "__main__":
    sys.exit(main())
