#!/usr/bin/env python3
"""Trace the scan chains of a netlist, write a shift testbench, and judge its run.

Usage:
  scan_chains.py bench --top MODULE --sdc SHIFT.sdc --out DIR [--limit N] [--hold PORT=VALUE ...] NETLIST ...
  scan_chains.py check DIR LOG

bench follows every chain from scan_in[i] through buffers, inverters and scan
flops (SI to output) to a scan_out port, with the kit's Liberty for the cell
functions, and writes DIR/chains.json, the pattern and the testbench
(module scan_shift_tb). Several netlists make one design: a cell whose module
another netlist defines is traced through. check reads the simulator's log of
that testbench and compares every chain's output with its traced length and
polarity. Inputs other than the shift clocks, the ports that the shift SDC
holds and those given with --hold are driven low. Either exits 1 and names each chain that fails.
"""
import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef")
SHIFT_PERIOD_NS = 10.0


# liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = group = None
        with opener(path, "rt") as lib:
            for line in lib:
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    cell = {"inputs": [], "outputs": {}, "ff": None, "gate": False}
                    cells[match.group(1)] = cell
                elif depth == 2 and cell is not None:
                    if stripped.startswith("pin"):
                        pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped).group(1)
                        group = "pin"
                    elif re.match(r"(ff|latch)\s*\(", stripped):
                        names = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                        if names and names.group(1) == "ff":
                            cell["ff"] = {"vars": [names.group(2), names.group(3)]}
                        group = stripped[:2] if stripped.startswith("ff") else "latch"
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                    else:
                        group = None
                elif depth == 3 and group == "pin":
                    attribute = re.match(r"(direction|function|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*\"?([^\";]+)\"?", stripped)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "direction" and value == "input":
                            cell["inputs"].append(pin)
                        elif key == "direction" and value == "output":
                            cell["outputs"].setdefault(pin, None)
                        elif key == "function":
                            cell["outputs"][pin] = value
                        elif key == "clock_gate_clock_pin":
                            cell["gate_clock"] = pin
                        elif key == "clock_gate_out_pin":
                            cell["gate_out"] = pin
                elif depth == 3 and group == "ff" and cell["ff"] is not None:
                    attribute = re.match(r"(next_state|clocked_on)\s*:\s*\"([^\"]+)\"", stripped)
                    if attribute:
                        cell["ff"][attribute.group(1)] = attribute.group(2)
                depth += line.count("{") - line.count("}")
    return cells


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    text = re.sub(r"\b1\b", "True", re.sub(r"\b0\b", "False", text))
    return bool(eval(text, {"__builtins__": {}}, values))


def classify(cells):
    """Roles of the cells that a chain can pass: buffer, inverter, scan flop, clock gate."""
    roles = {}
    for name, cell in cells.items():
        outputs = cell["outputs"]
        if cell["gate"] and "gate_clock" in cell and "gate_out" in cell:
            roles[name] = ("gate", cell["gate_clock"], cell["gate_out"])
        elif cell["ff"] and "SI" in cell["inputs"] and "SE" in cell["inputs"]:
            ff = cell["ff"]
            stored_var, other_var = ff["vars"]
            pins = {pin: False for pin in cell["inputs"]}
            pins["SE"] = True
            stored = []
            for scan_value in (False, True):
                pins["SI"] = scan_value
                stored.append(evaluate(ff["next_state"], pins))
            if stored[0] == stored[1]:
                continue
            for output, function in outputs.items():
                if function in (stored_var, other_var):
                    inverted = (function == other_var) != (stored[1] is False)
                    roles[name] = ("flop", "SI", output, inverted, ff.get("clocked_on", "CLK"))
                    break
        elif len(cell["inputs"]) == 1 and len(outputs) == 1:
            source = cell["inputs"][0]
            output, function = next(iter(outputs.items()))
            compact = (function or "").replace(" ", "").replace("(", "").replace(")", "")
            if compact == source:
                roles[name] = ("buffer", source, output, False)
            elif compact in (f"!{source}", f"{source}'"):
                roles[name] = ("buffer", source, output, True)
    return roles


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per is None:
        number = bin(int(digits))[2:]
    else:
        number = "".join(bin(int(d, 16))[2:].zfill(bits_per) if d not in "xXzZ?" else "x" * bits_per for d in digits)
    number = number.zfill(int(width))[-int(width):]
    return ["1'b" + bit for bit in number]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_modules(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0

    def expression(module):
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            if words[position].isdigit() and words[position + 1] == "{":
                count = int(words[position])
                position += 1
                inner = expression(module)
                position += 1
                return inner * count
            result = []
            while True:
                result += expression(module)
                if words[position] == ",":
                    position += 1
                    continue
                position += 1
                return result
        if "'" in word:
            position += 1
            return constant_bits(word)
        name = clean(word)
        position += 1
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(clean(words[position + 1]))
        modules[module.name] = module
        position += 2
        if words[position] == "(":
            while words[position] != ")":
                if words[position] not in "(,":
                    module.ports.append(clean(words[position]))
                position += 1
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                span = None
                if words[position] == "[":
                    span = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = clean(words[position])
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if span:
                        module.ranges[name] = span
                    position += 1
                    if words[position] == ",":
                        position += 1
                        continue
                    break
                position += 1
            elif word == "assign":
                position += 1
                left = expression(module)
                position += 1
                right = expression(module)
                module.assigns.append((left, right))
                position += 1
            else:
                master = clean(word)
                position += 1
                if words[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = clean(words[position])
                position += 2
                pins = {}
                while words[position] != ")":
                    if words[position] == ".":
                        pin = clean(words[position + 1])
                        position += 3
                        pins[pin] = [] if words[position] == ")" else expression(module)
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, name, pins))
                position += 2
        position += 1
    return modules


class Design:
    """The flattened design: nets by number, and the cells that a chain can pass."""

    def __init__(self, modules, top, roles):
        self.parent = []
        self.modules = modules
        self.roles = roles
        self.cells = []
        self.unknown = defaultdict(int)
        top_module = modules[top]
        self.ports = {}
        scope = {}
        for port in top_module.ports:
            for bit in top_module.bits(port):
                scope[bit] = self.new_net()
                self.ports[bit] = (top_module.directions.get(port), scope[bit])
        self.elaborate(top_module, "", scope)
        self.finish()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def net(self, scope, bit):
        if bit.startswith("1'b"):
            return None
        if bit not in scope:
            scope[bit] = self.new_net()
        return scope[bit]

    def elaborate(self, module, prefix, scope):
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                left_net, right_net = self.net(scope, left_bit), self.net(scope, right_bit)
                if left_net is not None and right_net is not None:
                    self.join(left_net, right_net)
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                child_scope = {}
                for pin, bits in pins.items():
                    for child_bit, bit in zip(child.bits(pin), bits):
                        outer = self.net(scope, bit)
                        if outer is not None:
                            child_scope[child_bit] = outer
                        else:
                            child_scope[child_bit] = self.new_net()
                self.elaborate(child, path + "/", child_scope)
            elif master in self.roles:
                connections = {pin: self.net(scope, bits[0]) for pin, bits in pins.items() if len(bits) == 1}
                self.cells.append((path, master, connections))
            elif master not in self.known_masters():
                self.unknown[master] += 1

    def known_masters(self):
        return KNOWN_MASTERS

    def finish(self):
        self.loads = defaultdict(list)
        self.drivers = {}
        self.flops = []
        for index, (path, master, connections) in enumerate(self.cells):
            role = self.roles[master]
            nets = {pin: (self.find(net) if net is not None else None) for pin, net in connections.items()}
            self.cells[index] = (path, master, nets)
            if role[0] == "flop":
                self.flops.append(index)
                if nets.get("SI") is not None:
                    self.loads[nets["SI"]].append(index)
                if nets.get(role[2]) is not None:
                    self.drivers[nets[role[2]]] = index
            elif role[0] == "buffer":
                if nets.get(role[1]) is not None:
                    self.loads[nets[role[1]]].append(index)
                if nets.get(role[2]) is not None:
                    self.drivers[nets[role[2]]] = index
            elif role[0] == "gate":
                if nets.get(role[2]) is not None:
                    self.drivers[nets[role[2]]] = index
        self.port_nets = {}
        for bit, (direction, net) in self.ports.items():
            self.ports[bit] = (direction, self.find(net))
            self.port_nets.setdefault(self.find(net), []).append(bit)

    def clock_root(self, net):
        """Follow a clock net back through buffers and gates to a port."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            for bit in self.port_nets.get(net, []):
                if self.ports[bit][0] == "input":
                    return bit
            if net not in self.drivers:
                return None
            path, master, nets = self.cells[self.drivers[net]]
            role = self.roles[master]
            if role[0] == "buffer":
                net = nets.get(role[1])
            elif role[0] == "gate":
                net = nets.get(role[1])
            else:
                return None
        return None

    def next_stops(self, net, inverted):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_nets.get(net, []):
                if self.ports[bit][0] == "output":
                    stops.append(("port", bit, inverted))
            for index in self.loads.get(net, []):
                path, master, nets = self.cells[index]
                role = self.roles[master]
                if role[0] == "flop":
                    stops.append(("flop", index, inverted))
                elif nets.get(role[2]) is not None:
                    pending.append((nets[role[2]], inverted != role[3]))
        return stops


KNOWN_MASTERS = set()


def trace(design, chain_count):
    chains = []
    on_chain = {}
    for chain in range(chain_count):
        record = {"chain": chain, "length": 0, "inverted": False, "flops": [], "clocks": [], "errors": []}
        chains.append(record)
        start = design.ports.get(f"scan_in[{chain}]")
        if start is None:
            record["errors"].append(f"no port scan_in[{chain}]")
            continue
        net, inverted = start[1], False
        while True:
            stops = design.next_stops(net, inverted)
            ports = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out[")]
            flops = [stop for stop in stops if stop[0] == "flop"]
            if len(flops) > 1 or len(ports) > 1 or (flops and ports):
                names = [design.cells[stop[1]][0] if stop[0] == "flop" else stop[1] for stop in flops + ports]
                record["errors"].append(f"fans out after {record['length']} flops to {', '.join(names[:4])}")
                break
            if ports:
                if ports[0][1] != f"scan_out[{chain}]":
                    record["errors"].append(f"ends at {ports[0][1]}")
                record["inverted"] = ports[0][2]
                record["end"] = ports[0][1]
                break
            if not flops:
                record["errors"].append(f"cut after {record['length']} flops: no scan input or scan_out follows")
                break
            index = flops[0][1]
            path, master, nets = design.cells[index]
            if index in on_chain:
                record["errors"].append(f"reaches {path} again, which is on chain {on_chain[index]}")
                break
            on_chain[index] = chain
            role = design.roles[master]
            record["flops"].append(path)
            record["length"] += 1
            clock = design.clock_root(nets.get(role[4]))
            if clock not in record["clocks"]:
                record["clocks"].append(clock)
            inverted = flops[0][2] != role[3]
            net = nets.get(role[2])
            if net is None:
                record["errors"].append(f"cut after {record['length']} flops: {path} drives nothing")
                break
        if len(record["clocks"]) > 1:
            record["errors"].append(f"mixes clock domains {', '.join(str(c) for c in record['clocks'])}")
        if None in record["clocks"]:
            record["errors"].append("holds a flop whose clock comes from no input port")
    # group the flops that no chain reaches into loops and loose segments
    successor = {}
    for index in design.flops:
        if index in on_chain:
            continue
        path, master, nets = design.cells[index]
        net = nets.get(design.roles[master][2])
        stops = design.next_stops(net, False) if net is not None else []
        if len(stops) == 1 and stops[0][0] == "flop":
            successor[index] = stops[0][1]
    off_chain = []
    grouped = set()
    followed = set(successor.values())
    loose = [index for index in design.flops if index not in on_chain]
    for index in [i for i in loose if i not in followed] + [i for i in loose if i in followed]:
        if index in grouped:
            continue
        walk = [index]
        while walk[-1] in successor and successor[walk[-1]] not in walk and successor[walk[-1]] not in grouped:
            walk.append(successor[walk[-1]])
        loop = successor.get(walk[-1]) in walk
        grouped.update(walk)
        off_chain.append({"kind": "loop" if loop else "segment", "flops": [design.cells[i][0] for i in walk]})
    return chains, off_chain


# testbench

def sdc_shift_mode(path):
    clocks = []
    held = {}
    for line in open(path):
        line = line.split("#")[0]
        match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?\s*(\w+(?:\[\d+\])?)", line)
        if match:
            clocks.append(match.group(1))
        match = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?\s*(\w+(?:\[\d+\])?)", line)
        if match:
            held[match.group(2)] = match.group(1)
    return clocks, held


def patterns(chain_count, longest):
    """Alternating bits to fill every chain, then a one that walks out of each chain at its own cycle."""
    alternating = longest + 8
    cycles = alternating + chain_count + longest + 8
    rows = []
    for cycle in range(cycles):
        row = []
        for chain in range(chain_count):
            if cycle < alternating:
                row.append((cycle + chain) % 2)
            else:
                row.append(1 if cycle - alternating == chain else 0)
        rows.append(row)
    return rows


def write_bench(out, top_module, clocks, held, rows, chain_count):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append(f"  localparam int CHAINS = {chain_count};")
    lines.append(f"  localparam int CYCLES = {len(rows)};")
    lines.append(f"  localparam real PERIOD = {SHIFT_PERIOD_NS};")
    lines.append("")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("  logic shift_clock = 1'b0;")
    connections = []
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        width = len(top_module.bits(port))
        if port == "scan_in":
            connections.append(f"    .scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .scan_out(scan_out)")
        elif port in clocks:
            connections.append(f"    .{port}(shift_clock)")
        elif port in held:
            connections.append(f"    .{port}({width}'b{held[port]})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            lines.append(f"  wire [{width - 1}:0] unused_{port};")
            connections.append(f"    .{port}(unused_{port})")
    lines.append("")
    lines.append(f"  {top_module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{os.path.abspath(os.path.join(out, 'pattern.mem'))}\", pattern);")
    lines.append("    scan_in = pattern[0];")
    lines.append("    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin")
    lines.append("      #(PERIOD / 2.0);")
    lines.append("      shift_clock = 1'b1;")
    lines.append("      #(PERIOD / 2.0);")
    lines.append("      shift_clock = 1'b0;")
    lines.append("      $display(\"SHIFT %0d %b\", edge_count, scan_out);")
    lines.append("      if (edge_count < CYCLES)")
    lines.append("        scan_in = pattern[edge_count];")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as bench:
        bench.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "pattern.mem"), "w") as memory:
        for row in rows:
            memory.write("".join(str(bit) for bit in reversed(row)) + "\n")


def command_bench(args):
    for path in args.netlists + [args.sdc]:
        if not os.path.exists(path):
            sys.exit(f"SCAN FAIL: no file {path}")
    libs = sorted(glob.glob(KIT_LIBS))
    if not libs:
        sys.exit(f"SCAN FAIL: no Liberty at {KIT_LIBS}")
    cells = liberty_cells(libs)
    roles = classify(cells)
    KNOWN_MASTERS.update(cells)
    for lef in glob.glob(KIT_LEFS):
        KNOWN_MASTERS.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), flags=re.M))
    if not any(role[0] == "flop" for role in roles.values()):
        sys.exit("SCAN FAIL: the Liberty names no scan flop")

    modules = {}
    for path in args.netlists:
        modules.update(parse_modules(path))
    if args.top not in modules:
        sys.exit(f"SCAN FAIL: no module {args.top} in {' '.join(args.netlists)}")
    top_module = modules[args.top]
    chain_count = len(top_module.bits("scan_in")) if "scan_in" in top_module.ports else 0
    if chain_count == 0 or "scan_out" not in top_module.ports or len(top_module.bits("scan_out")) != chain_count:
        sys.exit(f"SCAN FAIL: {args.top} has no scan_in and scan_out ports of one width")

    design = Design(modules, args.top, roles)
    if design.unknown:
        sys.exit(f"SCAN FAIL: masters that no Liberty, LEF or module defines: {', '.join(sorted(design.unknown))}")
    chains, off_chain = trace(design, chain_count)
    longest = max(record["length"] for record in chains)
    clocks, held = sdc_shift_mode(args.sdc)
    for setting in args.hold:
        port, _, value = setting.partition("=")
        if port in top_module.ports and port not in held:
            held[port] = value
    if not clocks:
        sys.exit(f"SCAN FAIL: {args.sdc} creates no clock on a port")
    if "scan_en" not in held:
        sys.exit(f"SCAN FAIL: {args.sdc} does not hold scan_en")

    os.makedirs(args.out, exist_ok=True)
    rows = patterns(chain_count, max(longest, 1))
    write_bench(args.out, top_module, clocks, held, rows, chain_count)
    summary = {
        "top": args.top,
        "netlists": args.netlists,
        "limit": args.limit,
        "clocks": clocks,
        "held": held,
        "scan_flops": len(design.flops),
        "off_chain": off_chain,
        "chains": chains,
    }
    with open(os.path.join(args.out, "chains.json"), "w") as record:
        json.dump(summary, record, indent=1)

    lengths = [record["length"] for record in chains]
    print(f"{args.top}: {len(design.flops)} scan flops, {chain_count} chains of {min(lengths)} to {max(lengths)}")
    print(f"shift mode: clocks {' '.join(clocks)} at {SHIFT_PERIOD_NS} ns, held {held}, {len(rows)} shift cycles")
    return 0


def command_check(args):
    path = os.path.join(args.dir, "chains.json")
    if not os.path.exists(path) or not os.path.exists(args.log):
        print(f"SCAN FAIL: {path} or {args.log} is missing")
        return 1
    summary = json.load(open(path))
    chains = summary["chains"]
    chain_count = len(chains)
    rows = [line.strip() for line in open(os.path.join(args.dir, "pattern.mem"))]
    pattern = [[int(row[chain_count - 1 - chain]) for chain in range(chain_count)] for row in rows]

    observed = {}
    done = False
    for line in open(args.log):
        words = line.split()
        if len(words) == 2 and words[0] == "SHIFT" and words[1] == "DONE":
            done = True
        elif len(words) == 3 and words[0] == "SHIFT":
            bits = words[2].lower()
            if len(bits) != chain_count:
                print(f"SCAN FAIL: unparsed line: {line.strip()}")
                return 1
            observed[int(words[1])] = bits
    cycles = len(pattern)
    if not done or sorted(observed) != list(range(1, cycles + 1)):
        print(f"SCAN FAIL: the log holds {len(observed)} of {cycles} shift cycles (done: {done})")
        return 1

    failed = []
    for record in chains:
        chain = record["chain"]
        problems = list(record["errors"])
        length = record["length"]
        if length > summary["limit"]:
            problems.append(f"{length} flops, over the limit of {summary['limit']}")
        outputs = [observed[edge][chain_count - 1 - chain] for edge in range(1, cycles + 1)]
        known = [edge for edge in range(1, cycles + 1) if outputs[edge - 1] in "01"]
        first_known = known[0] if known else None
        wrong = 0
        unknown_late = 0
        for edge in range(1, cycles + 1):
            value = outputs[edge - 1]
            if edge < length:
                if value in "01":
                    wrong += 1
                continue
            expected = pattern[edge - length][chain] ^ int(record["inverted"])
            if value not in "01":
                unknown_late += 1
            elif int(value) != expected:
                wrong += 1
        polarity = None
        if first_known is not None and first_known >= length:
            polarity = int(outputs[first_known - 1]) != pattern[first_known - length][chain]
        if first_known is None:
            problems.append("scan_out never known")
        elif first_known != length:
            problems.append(f"first known after {first_known} shifts, traced length {length}")
        if polarity is not None and polarity != record["inverted"]:
            problems.append("inverted against the traced polarity")
        if unknown_late:
            problems.append(f"{unknown_late} unknown bits after the chain filled")
        if wrong:
            problems.append(f"{wrong} of {cycles} bits differ from the pattern")
        record["problems"] = problems
        if problems:
            failed.append(record)

    print(f"{'chain':>5} {'flops':>6} {'output':>9} {'clock':>6}  result")
    for record in chains:
        result = "; ".join(record["problems"]) if record["problems"] else "pass"
        polarity = "inverted" if record["inverted"] else "true"
        clocks = ",".join(str(c) for c in record["clocks"])
        print(f"{record['chain']:>5} {record['length']:>6} {polarity:>9} {clocks:>6}  {result}")
    off_chain = sum(len(group["flops"]) for group in summary["off_chain"])
    for group in summary["off_chain"][:10]:
        print(f"off chain: a {group['kind']} of {len(group['flops'])} flops from {group['flops'][0]}")
    lengths = [record["length"] for record in chains]
    print(f"{summary['top']}: {summary['scan_flops']} scan flops, {chain_count} chains of {min(lengths)} to "
          f"{max(lengths)} flops, {cycles} shift cycles")
    if failed or off_chain:
        for record in failed:
            print(f"SCAN FAIL chain {record['chain']}: {'; '.join(record['problems'])}")
        if off_chain:
            print(f"SCAN FAIL: {off_chain} scan flops on no chain, in {len(summary['off_chain'])} loops or segments")
        return 1
    print(f"SCAN PASS: {chain_count} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift check")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("netlists", nargs="+")
    bench.add_argument("--top", required=True)
    bench.add_argument("--sdc", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--limit", type=int, default=500)
    bench.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for inputs that the shift mode holds")
    check = commands.add_parser("check")
    check.add_argument("dir")
    check.add_argument("log")
    args = parser.parse_args()
    return command_bench(args) if args.command == "bench" else command_check(args)


if __name__ == "__main__":
    sys.exit(main())
