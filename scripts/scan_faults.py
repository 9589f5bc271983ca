#!/usr/bin/env python3
"""Write a copy of a netlist with one scan fault, as a bad input for the scan shift check.

Usage:
  scan_faults.py cut CHAINS_JSON CHAIN POSITION NETLIST OUT     tie one flop's SI low
  scan_faults.py swap CHAINS_JSON CHAIN FIRST SECOND NETLIST OUT exchange the SI nets of two flops
  scan_faults.py gate GATE NETLIST OUT                          tie one clock gate's test pin low

CHAINS_JSON is the trace of the good netlist. Positions count from 0 at scan_in.
"""
import json
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    start = text.find(" " + escaped + " ")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        sys.exit(f"no instance {name}")
    end = text.find(";", start)
    return start, end


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        sys.exit(f"no pin {pin} in the instance")
    return match


def set_pin(text, name, pin, value):
    span = instance_span(text, name)
    match = pin_net(text, span, pin)
    begin = span[0] + match.start(1)
    end = span[0] + match.end(1)
    return text[:begin] + value + text[end:], match.group(1)


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode == "cut" and len(sys.argv) == 7:
        chains, chain, position, source, out = sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5], sys.argv[6]
        flop = json.load(open(chains))["chains"][chain]["flops"][position]
        text, old = set_pin(open(source).read(), flop, "SI", "1'b0")
        print(f"chain {chain}: SI of {flop} (position {position}) tied low, was {old}")
    elif mode == "swap" and len(sys.argv) == 8:
        chains, chain = sys.argv[2], int(sys.argv[3])
        first, second, source, out = int(sys.argv[4]), int(sys.argv[5]), sys.argv[6], sys.argv[7]
        flops = json.load(open(chains))["chains"][chain]["flops"]
        text = open(source).read()
        first_net = pin_net(text, instance_span(text, flops[first]), "SI").group(1)
        second_net = pin_net(text, instance_span(text, flops[second]), "SI").group(1)
        text, _ = set_pin(text, flops[first], "SI", second_net)
        text, _ = set_pin(text, flops[second], "SI", first_net)
        print(f"chain {chain}: SI nets of {flops[first]} (position {first}) and {flops[second]} (position {second}) exchanged")
    elif mode == "gate" and len(sys.argv) == 5:
        gate, source, out = sys.argv[2], sys.argv[3], sys.argv[4]
        text, old = set_pin(open(source).read(), gate, "SE", "1'b0")
        print(f"clock gate {gate}: SE tied low, was {old}")
    else:
        sys.exit(__doc__)
    with open(out, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
