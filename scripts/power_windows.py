#!/usr/bin/env python3
"""Activity windows of the workload run, and the idle against full-load power verdict.

Usage:
  power_windows.py settings SIGNOFF_TOML
  power_windows.py prepare --design DESIGN_JSON --out DIR --models MODELS_F NETLIST [NETLIST ...]
  power_windows.py window LOG START_FIGURE END_FIGURE
  power_windows.py pins --scope PATH --netlist NETLIST --top MODULE SAIF OUT
  power_windows.py judge --reports LOG [LOG ...] --parts N --pins PINS [PINS ...]
                         [--limit PCT] [--unknown PCT] [--estimate TEXT]

settings prints the workload's plusargs and the names of its load window
from the sign-off configuration's [power] table. prepare writes the
simulator's file list for the testbench with the
hardened instance (the design's bench "instance", else dut) taken from the
netlists and every other module from the RTL: a configuration binds that
instance to the library "gates", which holds the netlists, the cell models
and the macro models. The simulator writes the activity of nets, while power
analysis reads it at cell pins, so pins gives each pin of the netlist the
activity of its net, in a SAIF file of the same hierarchy, and counts the
nets whose value was unknown for part of the window. window prints the start
and end in ps of a window that the bench names by its FIGURE lines. judge
adds up the standard-cell power of every part of the design (a level's own
cells, or the top's and each slice instance's) in each window, and fails when
idle power is above the limit share of full-load power, when a part or a
report section is missing, or when too many nets were unknown.
"""
import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WINDOW_TOP = "power_window_tb"
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def command_settings(args):
    import tomllib
    power = tomllib.load(open(args.config, "rb")).get("power", {})
    missing = [key for key in ("workload", "from_ns", "to_ns") if key not in power]
    if missing:
        print(f"POWER FAIL: [power] in {args.config} has no {', '.join(missing)}")
        return 1
    plusargs = " ".join(word if word.startswith("+") else "+" + word for word in power["workload"].split())
    print(f"{plusargs}\t{power['from_ns']}\t{power['to_ns']}")
    return 0


def command_prepare(args):
    design = json.load(open(args.design))
    bench = design["bench"]
    instance = bench.get("instance") or "dut"
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(out, "window_tb.sv"), "w") as wrapper:
        wrapper.write(f"""`timescale 1ns/1ps
module {WINDOW_TOP};
  {bench['top']} bench();

  // an optional stop closes the activity window before the bench ends
  real stop_ns;
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("WINDOW END %0.3f", $realtime / 1ns);
      $finish;
    end
  end

endmodule

config {WINDOW_TOP}_config;
  design work.{WINDOW_TOP};
  default liblist work;
  instance {WINDOW_TOP}.bench.{instance} liblist gates;
endconfig
""")

    def absolute(path):
        return path if os.path.isabs(path) else os.path.join(ROOT, path)

    macros = sorted(glob.glob(os.path.join(ROOT, "rtl/macros/*.sv")))
    models = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))
    work = [absolute(f) for f in design["files"]] + macros + models + [absolute(f) for f in bench["files"]]
    work.append(os.path.join(out, "window_tb.sv"))
    cells = [line.strip() for line in open(args.models) if line.strip()]
    gates = cells + macros + [os.path.abspath(path) for path in args.netlists]
    for path in work + gates:
        if not os.path.exists(path):
            sys.exit(f"POWER FAIL: no file {path}")
    with open(os.path.join(out, "rtl.f"), "w") as listing:
        listing.write("".join(f + "\n" for f in work))
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("-work work\n" + "".join(f + "\n" for f in work))
        listing.write("-work gates\n" + "".join(f + "\n" for f in gates))
    scope = "/".join([WINDOW_TOP, "bench"] + instance.split("."))
    with open(os.path.join(out, "scope.txt"), "w") as record:
        record.write(f"{WINDOW_TOP}_config {WINDOW_TOP}.bench.{instance} {scope}\n")
    print(f"{WINDOW_TOP}_config {WINDOW_TOP}.bench.{instance} {scope}")
    return 0


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def command_pins(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from scan_chains import parse_modules

    scope = args.scope.split("/")
    stack = []
    nets = {}
    duration = None
    timescale = None
    entry = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?")
    with open(args.saif) as saif:
        for line in saif:
            stripped = line.strip()
            balance = re.sub(r"\\.", "", stripped)
            balance = balance.count("(") - balance.count(")")
            if stripped.startswith("(INSTANCE"):
                stack.append(stripped.split(None, 1)[1].replace("\\", ""))
                continue
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(TIMESCALE"):
                timescale = stripped
            elif balance == 0:
                match = entry.match(stripped)
                if match and [name for name in stack if name] == scope:
                    nets[match.group(1).replace("\\", "")] = match.groups()[1:5]
            for _ in range(max(balance, 0)):
                stack.append(None)
            for _ in range(max(-balance, 0)):
                if stack:
                    stack.pop()
    if duration is None or not nets:
        print(f"POWER FAIL: {args.saif} has no duration or no nets under {args.scope}")
        return 1

    modules = {}
    for netlist in args.netlist:
        modules.update(parse_modules(netlist))
    if args.top not in modules:
        print(f"POWER FAIL: no module {args.top} in {' '.join(args.netlist)}")
        return 1
    module = modules[args.top]

    # Nets that reach no pin and no port carry no power; the netlist keeps
    # some as bare wires after repair, and they stay unknown throughout.
    connected = {bit for port in module.ports for bit in module.bits(port)}
    for _, _, pins in module.instances:
        for bits in pins.values():
            connected.update(bits)
    counted = [values for name, values in nets.items() if name in connected]
    if not counted:
        print(f"POWER FAIL: no net under {args.scope} reaches a pin of {args.top}")
        return 1
    unknown_part = sum(1 for values in counted if int(values[2]) > 0)
    unknown_all = sum(1 for values in counted if int(values[2]) >= duration)
    unknown_time = sum(int(values[2]) for values in counted) / (duration * len(counted))
    low = ("0", str(duration), "0", "0")
    high = (str(duration), "0", "0", "0")
    written = 0
    missing = 0
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f'(PROGRAM_NAME "power_windows.py")\n(DIVIDER / )\n{timescale}\n(DURATION {duration})\n')
        for name in scope:
            out.write(f"(INSTANCE {saif_name(name)}\n")
        ports = [bit for port in module.ports for bit in module.bits(port) if bit in nets]
        out.write("(NET\n")
        for bit in ports:
            t0, t1, tx, tc = nets[bit]
            out.write(f"({saif_name(bit)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc or 0}))\n")
        out.write(")\n")
        for master, name, pins in module.instances:
            lines = []
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if bit == "1'b0":
                        activity = low
                    elif bit == "1'b1":
                        activity = high
                    elif bit in nets:
                        activity = nets[bit]
                    else:
                        missing += 1
                        continue
                    t0, t1, tx, tc = activity
                    lines.append(f"({saif_name(pin_name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc or 0}))\n")
            if lines:
                out.write(f"(INSTANCE {saif_name(name)}\n(NET\n{''.join(lines)})\n)\n")
                written += len(lines)
        out.write(")\n" * (len(scope) + 1))
    print(f"pins: {written} pins from {len(nets)} nets over {duration} in {timescale}, {missing} pins on nets without activity")
    print(f"unknown: {args.scope} {len(counted)} nets, {unknown_part} unknown for part of the window, "
          f"{unknown_all} throughout, {100.0 * unknown_time:.3f}% of net time; "
          f"{len(nets) - len(counted)} nets reach no pin and are not counted")
    return 0


def figures(log):
    values = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def command_window(args):
    values = figures(args.log)
    for name in (args.start, args.end):
        if name not in values:
            print(f"POWER FAIL: the run printed no FIGURE {name}")
            return 1
    start, end = values[args.start], values[args.end]
    if end <= start:
        print(f"POWER FAIL: window {args.start} {start} ns to {args.end} {end} ns is empty")
        return 1
    print(f"{round(start * 1000)} {round(end * 1000)}")
    return 0


def power_sections(path):
    sections = {}
    name = None
    lines = []
    parasitics = "unknown"
    ended = False
    for line in open(path):
        if line.startswith("POWER parasitics"):
            parasitics = line.split(None, 2)[2].strip()
        elif line.startswith("POWER window"):
            if name:
                sections[name] = lines
            name = line.split(None, 2)[2].strip()
            lines = []
        elif line.startswith("POWER end"):
            ended = True
        elif name:
            lines.append(line)
    if name:
        sections[name] = lines
    if not ended:
        sys.exit(f"POWER FAIL: {path} did not reach its end")
    return {name: power_groups(path, name, lines) for name, lines in sections.items()}, parasitics


def power_groups(path, name, lines):
    groups = {}
    annotation = {}
    in_annotation = False
    for line in lines:
        words = line.split()
        if line.startswith("Annotated"):
            in_annotation = True
            continue
        if words and words[0] == "Group":
            in_annotation = False
        if in_annotation and len(words) == 2 and words[1].isdigit():
            annotation[words[0]] = int(words[1])
        if len(words) >= 5 and words[0] in CELL_GROUPS + ("Macro", "Pad", "Total"):
            try:
                groups[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                pass
    missing = [group for group in CELL_GROUPS + ("Macro", "Total") if group not in groups]
    if missing or not annotation:
        sys.exit(f"POWER FAIL: window {name} of {path} has no power of {', '.join(missing) or 'activity annotation'}")
    return groups, annotation


def unknown_counts(paths):
    counts = {}
    for path in paths:
        found = False
        for line in open(path):
            match = re.match(r"unknown: (\S+) (\d+) nets, (\d+) unknown for part of the window, (\d+) throughout", line)
            if match:
                counts[(path, match.group(1))] = [int(value) for value in match.groups()[1:]]
                found = True
        if not found:
            sys.exit(f"POWER FAIL: {path} has no count of unknown nets")
    return counts


def command_judge(args):
    windows = {}
    parasitics = set()
    for path in args.reports:
        sections, source = power_sections(path)
        parasitics.add(source)
        for name, section in sections.items():
            window, _, part = name.partition(":")
            windows.setdefault(window, {})[part or "own cells"] = section
    for window in ("load", "idle"):
        found = len(windows.get(window, {}))
        if found != args.parts:
            print(f"POWER FAIL: {found} parts reported in the {window} window, not {args.parts}")
            return 1

    def cells(groups):
        return [sum(groups[group][column] for group in CELL_GROUPS) * 1000.0 for column in range(4)]

    def annotated(annotation):
        total = sum(annotation.values())
        unannotated = annotation.get("unannotated", 0)
        return 100.0 * (total - unannotated) / total if total else 0.0

    print(f"standard cells, macros left out, parasitics {', '.join(sorted(parasitics))}")
    print(f"{'window':<10} {'part':<12} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10} "
          f"{'clock mW':>9} {'pins annotated':>15}")
    failures = []
    totals = {}
    macros = {}
    for window, label in (("load", "full load"), ("idle", "idle")):
        totals[window] = [0.0] * 4
        macros[window] = 0.0
        for part, (groups, annotation) in sorted(windows[window].items()):
            power = cells(groups)
            totals[window] = [a + b for a, b in zip(totals[window], power)]
            macros[window] += groups["Macro"][3] * 1000.0
            print(f"{label:<10} {part:<12} {power[0]:>12.4f} {power[1]:>13.4f} {power[2]:>11.4f} {power[3]:>10.4f} "
                  f"{groups['Clock'][3] * 1000.0:>9.4f} {annotated(annotation):>14.1f}%")
            if annotated(annotation) < args.annotated:
                failures.append(f"{label} activity of {part} covers {annotated(annotation):.1f}% of pins, "
                                f"under {args.annotated:.0f}%")
        power = totals[window]
        print(f"{label:<10} {'sum':<12} {power[0]:>12.4f} {power[1]:>13.4f} {power[2]:>11.4f} {power[3]:>10.4f}")
    print(f"macros, as their views give them: full load {macros['load']:.4f} mW, idle {macros['idle']:.4f} mW")

    counts = unknown_counts(args.pins)
    for window in ("load", "idle"):
        chosen = [value for (path, _), value in counts.items() if os.path.basename(path).startswith(window)]
        nets = sum(value[0] for value in chosen)
        part = sum(value[1] for value in chosen)
        whole = sum(value[2] for value in chosen)
        if not nets:
            failures.append(f"no nets counted in the {window} window")
            continue
        share = 100.0 * part / nets
        print(f"unknown nets, {window}: {part} of {nets} ({share:.3f}%) for part of the window, {whole} throughout")
        if share > args.unknown:
            failures.append(f"{share:.3f}% of nets are unknown for part of the {window} window, over {args.unknown}%")
    if args.estimate:
        print(f"note: {args.estimate}")

    load_cells, idle_cells = totals["load"], totals["idle"]
    if load_cells[3] <= 0.0:
        failures.append("full-load power is zero")
        ratio = float("inf")
    else:
        ratio = 100.0 * idle_cells[3] / load_cells[3]
        if ratio > args.limit:
            failures.append(f"idle is {ratio:.1f}% of full load, over {args.limit:.0f}%")
    for failure in failures:
        print(f"POWER FAIL: {failure}")
    if failures:
        return 1
    print(f"POWER PASS: idle {idle_cells[3]:.4f} mW is {ratio:.1f}% of full load {load_cells[3]:.4f} mW, "
          f"limit {args.limit:.0f}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description="idle against full-load power")
    commands = parser.add_subparsers(dest="command", required=True)
    settings = commands.add_parser("settings")
    settings.add_argument("config")
    prepare = commands.add_parser("prepare")
    prepare.add_argument("netlists", nargs="+")
    prepare.add_argument("--design", required=True)
    prepare.add_argument("--out", required=True)
    prepare.add_argument("--models", required=True)
    window = commands.add_parser("window")
    window.add_argument("log")
    window.add_argument("start")
    window.add_argument("end")
    pins = commands.add_parser("pins")
    pins.add_argument("saif")
    pins.add_argument("out")
    pins.add_argument("--scope", required=True)
    pins.add_argument("--netlist", nargs="+", required=True)
    pins.add_argument("--top", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--reports", nargs="+", required=True)
    judge.add_argument("--parts", type=int, required=True, help="parts of the design reported in each window")
    judge.add_argument("--pins", nargs="+", required=True, help="outputs of pins, one a part and window")
    judge.add_argument("--limit", type=float, default=15.0)
    judge.add_argument("--unknown", type=float, default=1.0, help="most share of nets unknown in a window")
    judge.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity")
    judge.add_argument("--estimate", default="")
    args = parser.parse_args()
    commands = {"settings": command_settings, "prepare": command_prepare, "window": command_window, "pins": command_pins, "judge": command_judge}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
