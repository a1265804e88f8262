#!/usr/bin/env python3
"""Damaged copies of hand-off views, each of which its read-back check must reject."""

import argparse
import re
import sys


def drop_lef_pin(text):
    # First signal pin of the abstract
    match = re.search(r"^  PIN (\S+)\n(?:(?!^  END ).*\n)*?    USE SIGNAL ;\n(?:.*\n)*?^  END \1\n", text, re.M)
    if not match:
        sys.exit("no signal pin in the abstract")
    return text[:match.start()] + text[match.end():]


def open_supply(text):
    # One cell cut from VDD
    damaged, count = re.subn(r"\.VDD\(VDD\)", ".VDD()", text, count=1)
    if not count:
        sys.exit("no VDD connection in the netlist")
    return damaged


def shift_arc(text):
    # The setup tables of beam_valid, 50 ps later
    pin = re.search(r"pin\s*\(\s*\"?beam_valid\"?\s*\)\s*\{", text)
    if not pin:
        sys.exit("no pin beam_valid in the model")
    start = text.find("setup_rising", pin.end())
    end = text.find("timing", start + len("setup_rising"))
    end = len(text) if end < 0 else end
    if start < 0:
        sys.exit("no setup arc at beam_valid")
    block = text[start:end]

    def later(values):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) + 50:.4f}", values.group(2))
        return values.group(1) + numbers + values.group(3)

    shifted, count = re.subn(r"(values\s*\()(.*?)(\)\s*;)", later, block, flags=re.S)
    if not count:
        sys.exit("no values in the setup arc of beam_valid")
    return text[:start] + shifted + text[end:]


def rename_port(text):
    damaged, count = re.subn(r"\[get_ports \{beam_valid\}\]", "[get_ports {beam_valid_renamed}]", text)
    if not count:
        sys.exit("no beam_valid in the constraints")
    return damaged


def drop_spef_net(text):
    # First net that has a driver
    for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
        if re.search(r"^\*[IP] \S+ O\b", match.group(), re.M):
            return text[:match.start()] + text[match.end():]
    sys.exit("no driven net in the SPEF")


CASES = {
    "lef_pin": drop_lef_pin,
    "netlist_supply": open_supply,
    "liberty_arc": shift_arc,
    "sdc_port": rename_port,
    "spef_net": drop_spef_net,
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("view")
parser.add_argument("damaged")
arguments = parser.parse_args()
with open(arguments.view) as source:
    text = source.read()
damaged = CASES[arguments.case](text)
if damaged == text:
    sys.exit(f"{arguments.case} left {arguments.view} unchanged")
with open(arguments.damaged, "w") as target:
    target.write(damaged)
