#!/usr/bin/env python3
"""Bad inputs for scripts/scan_shift_sim.py: a netlist copy with one chain broken.

  enable  the middle flop of the chain has SE tied low, so in shift it takes
          D instead of SI (the chain still traces, the shift fails)
  open    the scan_out buffer of the chain is tied low (the chain is missing)

  python3 tests/cases/scan/break_chain.py NETLIST.v|.odb OUT.v --chain 5 --how enable
  python3 scripts/scan_shift_sim.py OUT.v          (must print SCAN SHIFT FAIL)
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift_sim  # noqa: E402


def tie_pin(text, netlist, instance, pin):
    written = instance + " " if instance.startswith("\\") else instance
    start = text.find(f"{netlist.instances[instance][0]} {written}")
    if start < 0:
        raise SystemExit(f"instance {instance} not found")
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start)
    if not match or ";" in text[start:match.start()]:
        raise SystemExit(f"{instance} has no pin {pin}")
    print(f"{instance}: {pin} moved from {match.group(1)} to 1'b0")
    return text[:match.start()] + f".{pin}(1'b0)" + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--how", choices=["enable", "open"], default="enable")
    arguments = parser.parse_args()

    netlist = arguments.netlist
    if netlist.suffix == ".odb":
        netlist = arguments.output.with_suffix(".source.v")
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
            script.write(f"read_db {arguments.netlist.resolve()}\nwrite_verilog {netlist.resolve()}\n")
            script.flush()
            subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script.name], check=True,
                           stdout=subprocess.DEVNULL)
    text = netlist.read_text()
    parsed = scan_shift_sim.Netlist(netlist, "bte_top")
    outputs = {}
    for master, pins in parsed.instances.values():
        outputs[master] = {"QN"} if master.startswith("SDFH") else {"Y"}
    drivers, doubled = scan_shift_sim.find_drivers(parsed, outputs)
    chain = scan_shift_sim.trace_chains(parsed, arguments.chain + 1, drivers)[arguments.chain]
    if chain["problem"]:
        raise SystemExit(f"chain {arguments.chain} does not trace in the source: {chain['problem']}")

    if arguments.how == "enable":
        text = tie_pin(text, parsed, chain["flops"][len(chain["flops"]) // 2], "SE")
    else:
        net = scan_shift_sim.port_bit("scan_out", arguments.chain)
        while net in parsed.assigns:
            net = parsed.assigns[net]
        text = tie_pin(text, parsed, drivers[net][0], "A")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
