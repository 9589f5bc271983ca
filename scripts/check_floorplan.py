#!/usr/bin/env python3
"""Hold a placed or routed level to its floorplan and scan targets.

Usage: check_floorplan.py LEVEL [--build DIR] [--stage place|final] [--def FILE]

Reads build/LEVEL/floorplan/LEVEL.def and the layout, build/LEVEL/place/LEVEL.def
or, with --stage final, build/LEVEL/final/LEVEL.def (--def names another),
with the LEF sizes of every master, and flow/LEVEL/config.mk for the flow's
settings. On a routed layout it also holds every signal wire and via to the
level's layers and the supplies to theirs, and at the top the channels
between the slices to their width. Exits 1 on any miss, and also when a file
or a DEF section it needs is absent.
"""
import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

LEVELS = {
    "prawn_slice": {
        "aspect": 2.0 / 3.0,
        "utilization": (61.0, 63.0),
        "pin_edge": "east",
        "pin_layers": {"M4"},
        "broadcast_pins": ("bk_", "bv_", "ql_", "clk"),
        "broadcast_half": "south",
        "chain_limit": 450,
        "top_layer": "M6",
        "supply_top_layer": "M6",
        "supply_pin_layer": "M6",
        "fence": "softmax",
        "fence_members": "u_attend?u_softmax?",
        "macro_halo": 1.0,
        "macro_lefs": ["fakeram7_64x256.lef", "fakeregfile_128x64.lef"],
        "block": None,
        "channel_limit": None,
    },
    "prawn_mla": {
        "aspect": None,
        "utilization": None,
        "pin_edge": "south",
        "pin_layers": {"M5", "M7"},
        "broadcast_pins": (),
        "broadcast_half": None,
        "chain_limit": 500,
        "top_layer": "M7",
        "supply_top_layer": "M9",
        "supply_pin_layer": None,
        "fence": None,
        "fence_members": None,
        "macro_halo": 1.0,
        "macro_lefs": ["fakeram7_64x256.lef"],
        "block": "prawn_slice",
        "channel_limit": 12.0,
    },
}

TURNED = {"E", "W", "FE", "FW"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


class Miss(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    if not os.path.exists(path):
        raise Miss(f"missing {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "rows": [], "special_layers": set(),
              "vias": {}, "wires": {}, "special_wires": {}}
    section = None
    body = []
    with open(path) as def_file:
        lines = def_file.read().splitlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count = int(words[7]) if "DO" in words else 1
                step = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "VIAS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            design.setdefault("sections", set()).add(section)
            section = None
            continue
        body.append(line)
    for needed in ("dbu", "die"):
        if needed not in design:
            raise Miss(f"{path} has no {needed.upper()} line")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in design.get("sections", set()):
            raise Miss(f"{path} has no {needed} section")
    return design


def parse_section(design, section, body):
    for text in statements(body):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"][name] = {"master": words[2], "place": place}
        elif section == "PINS":
            pin = {"layer": None, "place": None, "use": "SIGNAL", "rect": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["rect"] = [float(words[index + 3]), float(words[index + 4]), float(words[index + 7]), float(words[index + 8])]
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                elif word == "USE":
                    pin["use"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = connections
            layers, vias = wiring(words, index)
            if layers or vias:
                design["wires"][name] = (layers, vias)
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
            use = words[words.index("USE") + 1] if "USE" in words else None
            design["special_wires"][name] = (use,) + wiring(words, 2)
        elif section == "VIAS":
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word == "RECT":
                    layers.add(words[index + 1])
            design["vias"][name] = layers
        elif section == "REGIONS":
            numbers = [float(w) for w in words[2:] if re.fullmatch(r"-?\d+", w)]
            design["regions"][name] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
        elif section == "GROUPS":
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    break
                members.append(word)
            if "REGION" in words:
                region = words[words.index("REGION") + 1]
            design["groups"][name] = {"members": members, "region": region}


ROUTE_WORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NOT_VIAS = {"(", ")", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}


def wiring(words, start):
    """Layers of a net's wire segments and the names of its vias."""
    layers = set()
    vias = set()
    for index in range(start, len(words)):
        word = words[index]
        if word in ROUTE_WORDS and index + 1 < len(words) and words[index + 1] not in NOT_VIAS:
            layers.add(words[index + 1])
        elif words[index - 1] == ")" and word not in NOT_VIAS and not re.fullmatch(r"-?\d+|\*", word):
            vias.add(word)
    return layers, vias


def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1 and name is None:
                    name = words[1]
                    vias[name] = set()
                elif name and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return vias


def config_settings(path):
    settings = {}
    if not os.path.exists(path):
        raise Miss(f"missing {path}")
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def box_of(design, sizes, name):
    component = design["components"][name]
    if component["place"] is None:
        raise Miss(f"{name} is not placed")
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    dbu = design["dbu"]
    if orient in TURNED:
        width, height = height, width
    return [x / dbu, y / dbu, x / dbu + width, y / dbu + height]


def check(level, build, layout_path, routed, chain_limit=None):
    rules = dict(LEVELS[level])
    if chain_limit is not None:
        rules["chain_limit"] = chain_limit
    misses = []
    lines = []

    lefs = glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(FLOW_HOME, "platforms/asap7/lef", name) for name in rules["macro_lefs"]]
    lefs += glob.glob(os.path.join(build, "*/views/*.lef"))
    for path in lefs:
        if not os.path.exists(path):
            raise Miss(f"missing {path}")
    sizes, classes = lef_sizes(lefs)

    settings = config_settings(os.path.join(ROOT, "flow", level, "config.mk"))
    floorplan = read_def(os.path.join(build, level, "floorplan", f"{level}.def"))
    placed = read_def(layout_path)
    lines.append(f"layout {layout_path}")
    dbu = placed["dbu"]
    die = [value / dbu for value in placed["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    if placed["die"] != floorplan["die"] or placed["dbu"] != floorplan["dbu"]:
        misses.append(f"the layout's die {placed['die']} differs from the floorplan's {floorplan['die']}")

    for design in (floorplan, placed):
        for name, component in design["components"].items():
            if component["master"] not in sizes:
                raise Miss(f"no LEF size for {component['master']} ({name})")
    macros = {n for n, c in placed["components"].items() if classes.get(c["master"], "").startswith("BLOCK")}

    # outline
    lines.append(f"outline {width:.3f} x {height:.3f} um")
    if rules["aspect"]:
        aspect = width / height
        if abs(aspect - rules["aspect"]) > 0.005 * rules["aspect"]:
            misses.append(f"outline aspect {aspect:.4f}, not {rules['aspect']:.4f} with the long edge vertical")

    # starting utilization, from the floorplan
    if rules["utilization"]:
        row_boxes = floorplan["rows"]
        if not row_boxes:
            raise Miss("the floorplan DEF has no ROW lines")
        core_left = min(row[0] for row in row_boxes) / dbu
        core_bottom = min(row[1] for row in row_boxes) / dbu
        core_right = max(row[2] for row in row_boxes) / dbu
        core_top = max(row[1] for row in row_boxes) / dbu + 0.27
        for name in macros:
            box = box_of(floorplan, sizes, name)
            core_left, core_bottom = min(core_left, box[0]), min(core_bottom, box[1])
            core_right, core_top = max(core_right, box[2]), max(core_top, box[3])
        core_area = (core_right - core_left) * (core_top - core_bottom)
        used = 0.0
        for component in floorplan["components"].values():
            kind = classes.get(component["master"], "")
            if kind.startswith("CORE") and "SPACER" not in kind:
                used += sizes[component["master"]][0] * sizes[component["master"]][1]
            elif kind.startswith("BLOCK"):
                used += sizes[component["master"]][0] * sizes[component["master"]][1]
        utilization = 100.0 * used / core_area
        low, high = rules["utilization"]
        lines.append(f"starting utilization {utilization:.1f}% of a {core_area:.0f} um2 core")
        if not low <= utilization <= high:
            misses.append(f"starting utilization {utilization:.1f}%, outside {low}% to {high}%")

    # macros: never turned by 90 degrees, and no cell within their halo
    macro_boxes = {}
    for name in sorted(macros):
        orient = placed["components"][name]["place"][2]
        if orient in TURNED:
            misses.append(f"macro {name} is turned ({ORIENT_NAMES[orient]})")
        macro_boxes[name] = box_of(placed, sizes, name)
    halo = rules["macro_halo"]
    intruders = 0
    for name, component in placed["components"].items():
        if name in macros or component["place"] is None:
            continue
        box = box_of(placed, sizes, name)
        for macro, mbox in macro_boxes.items():
            if box[0] < mbox[2] + halo - 1e-3 and box[2] > mbox[0] - halo + 1e-3 and \
               box[1] < mbox[3] + halo - 1e-3 and box[3] > mbox[1] - halo + 1e-3:
                intruders += 1
                if intruders <= 5:
                    misses.append(f"{name} lies within {halo} um of macro {macro}")
    if intruders > 5:
        misses.append(f"{intruders} cells in all lie within a macro halo")
    lines.append(f"{len(macros)} macros, {intruders} cells within their halo")

    # fence of the softmax unit
    if rules["fence"]:
        fence = placed["regions"].get(rules["fence"])
        group = placed["groups"].get(rules["fence"])
        if not fence or not group:
            misses.append(f"no {rules['fence']} region and group")
        else:
            pattern = re.compile(rules["fence_members"].replace("?", "."))
            outside = 0
            for member in group["members"]:
                if member not in placed["components"]:
                    continue
                box = box_of(placed, sizes, member)
                inside = any(box[0] >= r[0] / dbu - 1e-3 and box[1] >= r[1] / dbu - 1e-3 and
                             box[2] <= r[2] / dbu + 1e-3 and box[3] <= r[3] / dbu + 1e-3 for r in fence)
                if not inside:
                    outside += 1
            strays = sum(1 for member in group["members"] if not pattern.match(member))
            lines.append(f"fence {rules['fence']}: {len(group['members'])} members, {outside} outside, {strays} not of the unit")
            if outside:
                misses.append(f"{outside} cells of the {rules['fence']} group lie outside its fence")
            if not group["members"]:
                misses.append(f"the {rules['fence']} group is empty")

    # pins: one edge, allowed layers, broadcast pins on their half
    signal_pins = {n: p for n, p in placed["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supply_pins = {n: p for n, p in placed["pins"].items() if p["use"] in ("POWER", "GROUND")}
    wrong_edge = []
    wrong_half = []
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        edge = {"east": abs(x - die[2]) < 0.5, "west": abs(x - die[0]) < 0.5,
                "north": abs(y - die[3]) < 0.5, "south": abs(y - die[1]) < 0.5}[rules["pin_edge"]]
        if not edge:
            wrong_edge.append(name)
        if pin["layer"] not in rules["pin_layers"]:
            misses.append(f"pin {name} is on {pin['layer']}")
        if rules["broadcast_half"] and name.startswith(rules["broadcast_pins"]):
            middle = (die[1] + die[3]) / 2
            if (rules["broadcast_half"] == "north") != (y > middle):
                wrong_half.append(name)
    lines.append(f"{len(signal_pins)} signal pins, {len(wrong_edge)} off the {rules['pin_edge']} edge, {len(wrong_half)} broadcast pins off their half")
    if wrong_edge:
        misses.append(f"{len(wrong_edge)} pins are off the {rules['pin_edge']} edge, such as {wrong_edge[0]}")
    if wrong_half:
        misses.append(f"{len(wrong_half)} broadcast, query or clock pins are off the {rules['broadcast_half']} half, such as {wrong_half[0]}")
    if rules["supply_pin_layer"]:
        if not supply_pins:
            misses.append("no supply pins")
        for name, pin in supply_pins.items():
            if pin["layer"] != rules["supply_pin_layer"]:
                misses.append(f"supply pin {name} is on {pin['layer']}")

    # routing layers of the flow and of the grid
    if settings.get("MAX_ROUTING_LAYER") != rules["top_layer"]:
        misses.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {rules['top_layer']}")
    if "SPECIALNETS" not in placed.get("sections", set()):
        misses.append("the layout DEF has no SPECIALNETS section")
    high = [l for l in placed["special_layers"] if layer_number(l) > layer_number(rules["supply_top_layer"])]
    if high:
        misses.append(f"supply wires on {sorted(high)}, above {rules['supply_top_layer']}")
    lines.append(f"routing up to {settings.get('MAX_ROUTING_LAYER')}, supplies on {sorted(placed['special_layers'])}")
    if routed:
        misses += routed_layers(placed, rules, lefs, lines)
        if rules["channel_limit"]:
            misses += channels(placed, sizes, rules, lines)

    # scan chains, traced from each scan_in port through buffers to a scan_out port
    chains, chain_misses, chain_lines = trace_chains(placed, rules["chain_limit"])
    misses += chain_misses
    lines += chain_lines
    return lines, misses


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer or "") else 0


def routed_layers(design, rules, lefs, lines):
    """Signal wires and vias up to the level's top layer, supplies up to theirs."""
    misses = []
    if not design["wires"]:
        return ["the layout has no routed signal wires"]
    tech = os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    if not os.path.exists(tech):
        raise Miss(f"missing {tech}")
    vias = lef_vias([tech] + lefs)
    vias.update(design["vias"])
    unknown = set()

    def highest(layers, names):
        top = max((layer_number(layer) for layer in layers), default=0)
        for name in names:
            if name not in vias:
                unknown.add(name)
                continue
            top = max([top] + [layer_number(layer) for layer in vias[name]])
        return top

    limit = layer_number(rules["top_layer"])
    high = {}
    for net, (layers, names) in design["wires"].items():
        top = highest(layers, names)
        if top > limit:
            high[net] = top
    used = max((highest(*wires) for wires in design["wires"].values()), default=0)
    lines.append(f"{len(design['wires'])} routed signal nets, highest layer M{used}")
    if high:
        net = sorted(high)[0]
        misses.append(f"{len(high)} signal nets have wires or vias above {rules['top_layer']}, such as {net} on M{high[net]}")

    supply_limit = layer_number(rules["supply_top_layer"])
    for net, (use, layers, names) in design["special_wires"].items():
        top = highest(layers, names)
        if use in ("POWER", "GROUND"):
            if top > supply_limit:
                misses.append(f"supply net {net} reaches M{top}, above {rules['supply_top_layer']}")
        elif top > limit:
            misses.append(f"special net {net} (use {use}) reaches M{top}, above {rules['top_layer']}")
    supplies = sorted(net for net, wires in design["special_wires"].items() if wires[0] in ("POWER", "GROUND"))
    lines.append(f"special nets: {len(design['special_wires'])}, supplies {', '.join(supplies)}")
    if unknown:
        misses.append(f"{len(unknown)} vias are defined in no LEF or DEF, such as {sorted(unknown)[0]}")
    return misses


def channels(design, sizes, rules, lines):
    """Gaps between slices that face each other across the die."""
    misses = []
    dbu = design["dbu"]
    slices = sorted(name for name, component in design["components"].items() if component["master"] == rules["block"])
    if len(slices) < 2:
        return [f"{len(slices)} instances of {rules['block']} in the layout"]
    boxes = {name: box_of(design, sizes, name) for name in slices}
    found = 0
    for index, first in enumerate(slices):
        for second in slices[index + 1:]:
            a, b = boxes[first], boxes[second]
            # a channel runs between slices stacked north and south
            if min(a[2], b[2]) - max(a[0], b[0]) <= 1e-3:
                continue
            gap = max(a[1], b[1]) - min(a[3], b[3])
            found += 1
            lines.append(f"channel between {first} and {second}: {gap:.3f} um")
            if gap < 0:
                misses.append(f"{first} and {second} overlap by {-gap:.3f} um")
            elif gap > rules["channel_limit"]:
                misses.append(f"the channel between {first} and {second} is {gap:.3f} um, over {rules['channel_limit']} um")
    if not found:
        misses.append("no two slices face each other across a channel")
    return misses


def trace_chains(design, limit, blocks=("prawn_slice",)):
    misses = []
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            if pin in ("QN", "Y", "Q"):
                drivers[net] = (inst, master)
            loads.setdefault(net, []).append((inst, pin, master))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    flops = {n for n, c in design["components"].items() if c["master"].startswith(("SDFH", "SDFL"))}
    plain = [n for n, c in design["components"].items()
             if c["master"].startswith(("DFF", "DHL", "DLL")) and n not in flops]
    if plain:
        misses.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")

    scan_in = sorted((n for n in design["pins"] if n.startswith("scan_in")), key=lambda n: int(re.findall(r"\d+", n)[-1]))
    if not scan_in:
        return [], ["no scan_in ports"], []
    # A net that repair buffered can feed the next scan input through a buffer
    # that also drives logic, so each hop searches the buffer tree by levels.
    # Timing repair may also use a clock inverter (CKINVDC) as a data inverter.
    def follow(net):
        frontier, visited = [net], {net}
        for _ in range(32):
            for hop in frontier:
                for inst, pin, master in loads.get(hop, []):
                    if pin == "SI" and inst in flops:
                        return inst, None
                    # a hardened block's chain is judged at its own level
                    if master in blocks and pin.startswith("scan_in["):
                        return (inst, pin.replace("scan_in", "scan_out")), None
            for hop in frontier:
                for inst, pin in design["nets"][hop]:
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return None, pin
            following = []
            for hop in frontier:
                for inst, pin, master in loads.get(hop, []):
                    out = net_of.get((inst, "Y"))
                    if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A" and out and out not in visited:
                        visited.add(out)
                        following.append(out)
            frontier = following
        return None, None

    seen = set()
    lengths = []
    for port in scan_in:
        index = re.findall(r"\d+", port)[-1]
        net = net_of.get(("PIN", port))
        length = 0
        last = None
        end = None
        while net is not None:
            flop, out = follow(net)
            if flop is None:
                end = out if out == f"scan_out[{index}]" else None
                break
            if isinstance(flop, tuple):
                net = net_of.get(flop)
                continue
            if flop in seen:
                misses.append(f"{flop} is in two chains")
                break
            seen.add(flop)
            length += 1
            last = flop
            net = net_of.get((flop, "QN"))
        if end is None:
            misses.append(f"chain {index} does not reach scan_out[{index}]")
        if length > limit:
            misses.append(f"chain {index} has {length} flops, over {limit}")
        if last and "sync_first" in last:
            misses.append(f"chain {index} ends on the synchronizer stage {last}")
        lengths.append(length)
    unchained = len(flops - seen)
    if unchained:
        misses.append(f"{unchained} scan flops are in no chain")
    lines = [f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops, {unchained} unchained"]
    return lengths, misses, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--stage", choices=("place", "final"), default="place")
    parser.add_argument("--def", dest="layout", help="layout DEF in place of the stage's")
    parser.add_argument("--chain-limit", type=int,
                        help="flops a chain may hold in place of the level's own limit; the late change's slice "
                             "uses the 50 flops a chain that the frozen slice keeps free, up to the top's 500")
    arguments = parser.parse_args()
    layout = arguments.layout or os.path.join(arguments.build, arguments.level, arguments.stage, f"{arguments.level}.def")
    try:
        lines, misses = check(arguments.level, arguments.build, layout, arguments.stage == "final", arguments.chain_limit)
    except (Miss, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan {arguments.level}: cannot run: {error}")
        return 1
    for line in lines:
        print(f"  {line}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_floorplan {arguments.level}: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
