#!/usr/bin/env python3
"""Compare the fan-in cones of two flat gate-level netlists of one design and
write the cells, nets and connections that turn the first into the second as
a Tcl file for the place and route tool."""

import argparse
import gzip
import hashlib
import random
import re
import sys
import threading
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


def read_lef(paths):
    """Pin directions and the class of every macro in the LEF files."""
    pins = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return pins, blocks


def db_name(text, escaped):
    # the database keeps an escaped name whole, with its brackets escaped
    if escaped:
        return text.replace("[", "\\[").replace("]", "\\]")
    return text


class Netlist:
    def __init__(self, path, pins, blocks):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.pins = pins
        self.blocks = blocks
        with open(path) as stream:
            self._parse(stream.read(), path)
        for name, (master, connections) in self.cells.items():
            directions = pins.get(master)
            if directions is None:
                sys.exit(f"cones: {path}: no LEF for {master} ({name})")
            for pin, net in connections.items():
                if pin not in directions:
                    sys.exit(f"cones: {path}: {master} has no pin {pin}")
                if directions[pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def _parse(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [(m.group(1), True) if m.group(1) is not None else (m.group(0), False)
                  for m in TOKEN.finditer(text)]
        position = 0

        def statement():
            nonlocal position
            end = position
            while tokens[end] != (";", False):
                end += 1
                if end == len(tokens):
                    sys.exit(f"cones: {path}: the file ends inside a statement")
            words = tokens[position:end]
            position = end + 1
            return words

        while position < len(tokens) and tokens[position] != ("endmodule", False):
            words = statement()
            keyword = words[0][0]
            if keyword in ("module", "wire") and not words[0][1]:
                continue
            if keyword in ("input", "output", "inout") and not words[0][1]:
                self._declare(keyword, words[1:])
                continue
            if keyword == "assign" and not words[0][1]:
                sys.exit(f"cones: {path}: assign statements are not read")
            self._instance(words, path)

    def _declare(self, direction, words):
        width = None
        names = []
        index = 0
        if words and words[0][0] == "[" and not words[0][1]:
            width = (int(words[1][0]), int(words[3][0]))
            index = 5
        for text, escaped in words[index:]:
            if text == "," and not escaped:
                continue
            names.append(db_name(text, escaped))
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                low, high = sorted(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def _net(self, words, path):
        if len(words) == 1:
            return db_name(*words[0])
        if len(words) == 4 and words[1][0] == "[" and words[3][0] == "]":
            return f"{db_name(*words[0])}[{words[2][0]}]"
        sys.exit(f"cones: {path}: a connection of {words} is not one bit")

    def _instance(self, words, path):
        master = words[0][0]
        name = db_name(*words[1])
        connections = {}
        index = 3
        while index < len(words):
            text, escaped = words[index]
            if text == "." and not escaped:
                pin = words[index + 1][0]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token, token_escaped = words[end]
                    if not token_escaped and token == "(":
                        depth += 1
                    elif not token_escaped and token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                if end > start and words[start] == ("{", False):
                    # a bus pin takes a concatenation, most significant bit first
                    items = []
                    item = []
                    for token in words[start + 1:end - 1]:
                        if token == (",", False):
                            items.append(item)
                            item = []
                        else:
                            item.append(token)
                    items.append(item)
                    for bit, item in enumerate(reversed(items)):
                        connections[f"{pin}[{bit}]"] = self._net(item, path)
                elif end > start:
                    connections[pin] = self._net(words[start:end], path)
                index = end + 1
            else:
                index += 1
        self.cells[name] = (master, connections)

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.blocks:
            return "macro"
        if master.startswith(("DFF", "SDF")):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "tie"
        if master.startswith(("BUF", "HB")):
            return "buffer"
        return "logic"

    def inputs(self, name):
        master, connections = self.cells[name]
        directions = self.pins[master]
        return {pin: net for pin, net in connections.items() if directions[pin] == "INPUT"}


class Values:
    """Values of every net over random patterns, with each register output,
    macro output and input port drawn from its own name, so that both
    netlists see the same patterns and equal values mean equal functions."""

    def __init__(self, functions, patterns):
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.patterns = patterns

    def draw(self, name):
        seed = hashlib.blake2b(name.encode(), digest_size=16).digest()
        return random.Random(seed).getrandbits(self.patterns)

    def of(self, netlist, memo, net):
        value = memo.get(net)
        if value is not None:
            return value
        driver = netlist.driver.get(net)
        if driver is None:
            value = self.draw(f"undriven {net}")
        elif driver[0] == "":
            value = self.draw(f"port {driver[1]}")
        else:
            name, pin = driver
            kind = netlist.kind(name)
            master = netlist.cells[name][0]
            if kind in ("register", "macro", "gate"):
                value = self.draw(f"{kind} {name} {pin}")
            else:
                function = self.functions.get((master, pin))
                if function is None:
                    sys.exit(f"cones: no function for {master} {pin}")
                inputs = {input_pin: self.of(netlist, memo, input_net)
                          for input_pin, input_net in netlist.inputs(name).items()}
                value = eval(function, {"__builtins__": {}}, inputs) & self.mask
        memo[net] = value
        return value

    def clock(self, netlist, memo, net):
        """The clock at a pin: its source and the enable of every gate on the way."""
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "":
            return ("port", driver[1])
        name, pin = driver
        kind = netlist.kind(name)
        inputs = netlist.inputs(name)
        if kind == "buffer":
            return self.clock(netlist, memo, inputs["A"])
        if kind == "gate":
            # the test pin is tied low here and moved to scan_en in layout
            return ("gate", self.clock(netlist, memo, inputs["CLK"]), self.of(netlist, memo, inputs["ENA"]))
        return ("driven", self.of(netlist, memo, net))


def read_functions(paths):
    """Output pin functions of the Liberty cells, as Python expressions."""
    functions = {}
    pattern = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)|\bpin\s*\(\s*"?([\w]+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in pattern.finditer(text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                expression = match.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                if expression.strip() == "1":
                    expression = "-1"
                functions[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def endpoints(netlist, values, memo):
    """Function of every register, macro input pin and output port."""
    result = {}
    for name, (master, connections) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "register":
            result[("register", name)] = tuple(
                (pin, values.clock(netlist, memo, net) if pin == "CLK" else values.of(netlist, memo, net))
                for pin, net in sorted(netlist.inputs(name).items()))
        elif kind == "macro":
            for pin, net in netlist.inputs(name).items():
                result[("macro", name, pin)] = values.of(netlist, memo, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = values.of(netlist, memo, port)
    return result


def support(netlist, memo, net):
    """Registers, macro outputs, clock gates and ports that a net depends on."""
    found = memo.get(net)
    if found is not None:
        return found
    driver = netlist.driver.get(net)
    if driver is None:
        found = frozenset([("undriven", net)])
    elif driver[0] == "":
        found = frozenset([("port", driver[1])])
    elif netlist.kind(driver[0]) in ("register", "macro", "gate"):
        found = frozenset([(netlist.kind(driver[0]), driver[0])])
    else:
        found = frozenset().union(*(support(netlist, memo, input_net)
                                    for input_net in netlist.inputs(driver[0]).values()))
    memo[net] = found
    return found


def end_support(netlist, memo, end):
    if end[0] == "register":
        return {pin: support(netlist, memo, net) for pin, net in netlist.inputs(end[1]).items() if pin != "CLK"}
    if end[0] == "macro":
        return support(netlist, memo, netlist.cells[end[1]][1][end[2]])
    return support(netlist, memo, end[1])


def eco_name(name):
    head, dot, leaf = name.rpartition(".")
    return f"{head}{dot}eco_{leaf}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="netlist that the layout was built from")
    parser.add_argument("patched", help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--out", required=True, help="Tcl file of the change")
    parser.add_argument("--report", required=True, help="text summary")
    options = parser.parse_args()

    pins, blocks = read_lef(options.lef)
    frozen = Netlist(options.frozen, pins, blocks)
    patched = Netlist(options.patched, pins, blocks)
    values = Values(read_functions(options.liberty), options.patterns)
    frozen_memo = {}
    patched_memo = {}
    frozen_ends = endpoints(frozen, values, frozen_memo)
    patched_ends = endpoints(patched, values, patched_memo)

    # A change that shows only in rare patterns (busy, which random patterns
    # leave at 1 nearly always) still changes what the cone reads.
    frozen_support = {}
    patched_support = {}
    changed = sorted(end for end, signature in patched_ends.items()
                     if frozen_ends.get(end) != signature
                     or end_support(frozen, frozen_support, end) != end_support(patched, patched_support, end))
    removed = sorted(end[1] for end in frozen_ends if end[0] == "register" and end not in patched_ends)
    new_registers = {end[1] for end in changed if end[0] == "register" and end not in frozen_ends}
    frozen_registers = {name for name in frozen.cells if frozen.kind(name) == "register"}

    # clock pins of the frozen netlist by the signature of their clock
    clock_sinks = defaultdict(list)
    for name in frozen.cells:
        if frozen.kind(name) in ("register", "gate") and name in patched.cells:
            net = frozen.inputs(name).get("CLK")
            if net is not None:
                clock_sinks[values.clock(frozen, frozen_memo, net)].append(name)

    cells = {}
    nets = {}
    clock_groups = {}
    reconnect = []

    def new_net(net):
        if net not in nets:
            nets[net] = eco_name(net) if "." in net else f"eco_{net}"
        return ["net", nets[net]]

    def data(net):
        """Reference to the layout's net for a data net of the patched netlist."""
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"cones: {net} has no driver in the patched netlist")
        if driver[0] == "":
            return ["port", driver[1]]
        name, pin = driver
        kind = patched.kind(name)
        if kind in ("register", "macro"):
            if kind == "register" and name in new_registers:
                return new_net(net)
            return ["pin", name, pin]
        if kind == "buffer":
            return data(patched.inputs(name)["A"])
        if kind == "gate":
            sys.exit(f"cones: {net} is a gated clock used as data")
        if name not in cells:
            cells[name] = None
            # every output of the cell, since a full adder's other one may be
            # asked for later and would then have no driver
            master, all_connections = patched.cells[name]
            connections = [[output_pin, new_net(output_net)] for output_pin, output_net in sorted(all_connections.items())
                           if pins[master][output_pin] == "OUTPUT"]
            for input_pin, input_net in sorted(patched.inputs(name).items()):
                connections.append([input_pin, data(input_net)])
            cells[name] = ["logic", eco_name(name), patched.cells[name][0], connections]
        return new_net(net)

    def clock(net):
        """Reference to a clock net: a branch of the existing tree whose clock
        is the same, else a new clock gate fed from one."""
        signature = values.clock(patched, patched_memo, net)
        if signature in clock_sinks:
            if signature not in clock_groups:
                clock_groups[signature] = (f"clock{len(clock_groups)}", clock_sinks[signature])
            return ["clock", clock_groups[signature][0]]
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "":
            sys.exit(f"cones: clock net {net} has no branch in the layout")
        name, pin = driver
        kind = patched.kind(name)
        if kind == "buffer":
            return clock(patched.inputs(name)["A"])
        if kind != "gate":
            sys.exit(f"cones: clock net {net} is driven by {patched.cells[name][0]}")
        if name not in cells:
            cells[name] = None
            inputs = patched.inputs(name)
            connections = [[pin, new_net(net)], ["CLK", clock(inputs["CLK"])], ["ENA", data(inputs["ENA"])],
                           ["SE", ["scan_enable"]]]
            gate_name = name if name not in frozen.cells else eco_name(name)
            cells[name] = ["gate", gate_name, patched.cells[name][0], connections]
        return new_net(net)

    for end in changed:
        if end[0] == "register":
            name = end[1]
            inputs = patched.inputs(name)
            master, connections = patched.cells[name]
            if name in new_registers:
                pins_out = [[pin, new_net(net)] for pin, net in connections.items()
                            if pins[master][pin] == "OUTPUT"]
                pins_in = [[pin, clock(net) if pin == "CLK" else data(net)] for pin, net in sorted(inputs.items())]
                cells[name] = ["register", name, master, pins_out + pins_in]
            else:
                before = dict(frozen_ends[end])
                before_support = end_support(frozen, frozen_support, end)
                after_support = end_support(patched, patched_support, end)
                for pin, signature in patched_ends[end]:
                    if before.get(pin) != signature or before_support.get(pin) != after_support.get(pin):
                        net = inputs[pin]
                        reconnect.append(["pin", name, pin, clock(net) if pin == "CLK" else data(net)])
        elif end[0] == "macro":
            reconnect.append(["pin", end[1], end[2], data(patched.cells[end[1]][1][end[2]])])
        else:
            reconnect.append(["port", end[1], data(end[1])])

    with open(options.out, "w") as stream:
        stream.write("set eco_cells {\n")
        for cell in cells.values():
            stream.write(f"  {{{tcl(cell)}}}\n")
        stream.write("}\nset eco_reconnect {\n")
        for item in reconnect:
            stream.write(f"  {{{tcl(item)}}}\n")
        stream.write("}\nset eco_clock_groups {\n")
        for group, sinks in clock_groups.values():
            stream.write(f"  {{{tcl(group)} {{{' '.join(tcl(sink) for sink in sinks)}}}}}\n")
        stream.write("}\nset eco_removed {\n")
        for name in removed:
            stream.write(f"  {tcl(name)}\n")
        stream.write("}\n")

    kinds = defaultdict(int)
    for cell in cells.values():
        kinds[cell[0]] += 1
    changed_registers = [end[1] for end in changed if end[0] == "register" and end[1] in frozen_registers]
    with open(options.report, "w") as stream:
        stream.write(f"registers: {len(frozen_registers)} frozen, "
                     f"{sum(1 for name in patched.cells if patched.kind(name) == 'register')} patched\n")
        stream.write(f"new registers: {len(new_registers)}\n")
        stream.write(f"registers with a changed cone: {len(changed_registers)}\n")
        stream.write(f"removed registers: {len(removed)}\n")
        stream.write(f"macro pins and output ports with a changed cone: "
                     f"{sum(1 for end in changed if end[0] != 'register')}\n")
        stream.write(f"new cells: {kinds['logic']} logic, {kinds['gate']} clock gates, {kinds['register']} registers\n")
        stream.write(f"clock branches taken: {len(clock_groups)}\n")
        for name in changed_registers:
            stream.write(f"changed {name}\n")
        for name in sorted(new_registers):
            stream.write(f"new {name}\n")
        for name in removed:
            stream.write(f"removed {name}\n")
        for end in changed:
            if end[0] != "register":
                stream.write(f"changed {' '.join(end)}\n")


def tcl(value):
    if isinstance(value, list):
        return " ".join("{" + tcl(item) + "}" if isinstance(item, list) else tcl(item) for item in value)
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.$\[\]\\]+", text) and not re.search(r"[\[\]$\\]", text):
        return text
    return "{" + text + "}"


def run():
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code)
    except BaseException as error:
        outcome.append(f"cones: {error!r}")
        raise


if __name__ == "__main__":
    # cones run deep, so the walk gets a stack of its own
    outcome = []
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 0)
