#!/usr/bin/env python3
"""Static drop of the top with each slice fed at its own strap crossings."""

import argparse
import json
import math
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as linalg

REPRODUCTION_TOLERANCE = 0.05
RESIDUAL_LIMIT = 1e-9


class InputError(Exception):
    pass


NODE_NAME = re.compile(r"^(?:ITerm|BPin)?Node_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")


class Network:
    def __init__(self):
        self.index = {}
        self.names = []
        self.first = []
        self.second = []
        self.ohms = []
        self.sinks = {}
        self.sources = {}

    def node(self, name):
        number = self.index.get(name)
        if number is None:
            number = len(self.names)
            self.index[name] = number
            self.names.append(name)
        return number

    def finish(self):
        self.first = np.asarray(self.first, dtype=np.int64)
        self.second = np.asarray(self.second, dtype=np.int64)
        self.ohms = np.asarray(self.ohms, dtype=float)
        count = len(self.names)
        layers = []
        self.x = np.zeros(count, dtype=np.int64)
        self.y = np.zeros(count, dtype=np.int64)
        self.iterm = np.zeros(count, dtype=bool)
        self.bpin = np.zeros(count, dtype=bool)
        for number, name in enumerate(self.names):
            match = NODE_NAME.match(name)
            if not match:
                raise InputError(f"node name without layer and location: {name}")
            layers.append(match.group(1))
            self.x[number] = int(match.group(2))
            self.y[number] = int(match.group(3))
            self.iterm[number] = name.startswith("ITerm")
            self.bpin[number] = name.startswith("BPin")
        self.layer = np.array(layers)


def spice_value(text):
    text = text.split("=", 1)[-1]
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6}
    match = re.fullmatch(r"([-+]?[0-9.]+(?:[eE][-+]?\d+)?)(meg|[fpnumk])?", text.strip().lower())
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * scale.get(match.group(2) or "", 1.0)


def read_netlist(path):
    network = Network()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("*"):
                continue
            kind = fields[0][0].upper()
            try:
                if kind == "R" and len(fields) == 4:
                    ohms = spice_value(fields[3])
                    if not ohms > 0:
                        raise ValueError(fields[3])
                    network.first.append(network.node(fields[1]))
                    network.second.append(network.node(fields[2]))
                    network.ohms.append(ohms)
                elif kind == "I" and len(fields) == 4 and "0" in fields[1:3]:
                    amps = spice_value(fields[3])
                    if fields[1] != "0":
                        node = network.node(fields[1])
                        network.sinks[node] = network.sinks.get(node, 0.0) + amps
                    else:
                        node = network.node(fields[2])
                        network.sinks[node] = network.sinks.get(node, 0.0) - amps
                elif kind == "V" and len(fields) == 4 and fields[2] == "0":
                    network.sources[network.node(fields[1])] = spice_value(fields[3])
                elif fields[0].lower() in (".end", ".op"):
                    continue
                else:
                    raise ValueError(line.strip())
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    if not network.names:
        raise InputError(f"{path}: no resistor")
    network.finish()
    return network


def read_table(path):
    """Instances, supply and source boxes written beside the netlist."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read instance table {path}: {error}") from None
    header = re.fullmatch(r"units (\d+) net (\S+) volts (\S+) kind (POWER|GROUND)", lines[0] if lines else "")
    if not header:
        raise InputError(f"{path}:1: no header line")
    table = {
        "units": int(header.group(1)),
        "net": header.group(2),
        "volts": float(header.group(3)),
        "kind": header.group(4),
        "instances": [],
        "sources": [],
    }
    source = re.compile(r"source (\S+) \{(-?\d+) (-?\d+) (-?\d+) (-?\d+)\}")
    instance = re.compile(
        r"(\S+) (\S+) ([01]) (\S+) \{(-?\d+) (-?\d+)\} \{(-?\d+) (-?\d+) (-?\d+) (-?\d+)\} "
        r"(?:\{(-?\d+) (-?\d+) (-?\d+) (-?\d+)\}|\{\}) (\S+)"
    )
    for number, line in enumerate(lines[1:], 2):
        match = source.fullmatch(line)
        if match:
            table["sources"].append((match.group(1), *map(int, match.groups()[1:])))
            continue
        match = instance.fullmatch(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        groups = match.groups()
        try:
            watts = float(groups[14])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed power: {groups[14]}") from None
        table["instances"].append({
            "name": groups[0],
            "master": groups[1],
            "block": groups[2] == "1",
            "orient": groups[3],
            "origin": (int(groups[4]), int(groups[5])),
            "outline": tuple(map(int, groups[6:10])),
            "terminal": tuple(map(int, groups[10:14])) if groups[10] is not None else None,
            "watts": watts,
        })
    return table


def attach_loads(network, table):
    """Loads and sources from the table where the netlist has none."""
    volts = table["volts"]
    ground = table["kind"] == "GROUND"
    if not network.sinks:
        for item in table["instances"]:
            if item["watts"] == 0.0:
                continue
            if item["terminal"] is None:
                raise InputError(f"{item['name']} draws {item['watts']} W but has no {table['net']} terminal")
            node = network.index.get(terminal_node(item))
            if node is None:
                raise InputError(f"{item['name']}: no node {terminal_node(item)} in the netlist")
            amps = item["watts"] / volts
            network.sinks[node] = network.sinks.get(node, 0.0) + (-amps if ground else amps)
    # The solver holds every grid node inside a source box at the supply, where
    # the netlist writer joins one node to the box centre by 1 mOhm.
    if not network.sources:
        grid = {}
        for layer, x_min, y_min, x_max, y_max in table["sources"]:
            name = f"BPinNode_{layer}_{(x_min + x_max) // 2}_{(y_min + y_max) // 2}"
            if name not in network.index:
                raise InputError(f"no node {name} for a source box in the netlist")
            if layer not in grid:
                grid[layer] = np.flatnonzero(~network.iterm & ~network.bpin & (network.layer == layer))
            nodes = grid[layer]
            inside = nodes[(network.x[nodes] >= x_min) & (network.x[nodes] <= x_max)
                           & (network.y[nodes] >= y_min) & (network.y[nodes] <= y_max)]
            for node in [network.index[name], *inside]:
                network.sources[int(node)] = 0.0 if ground else volts
        if not network.sources:
            raise InputError("the table gives no source box")


def terminal_node(item):
    x_min, y_min, x_max, y_max = item["terminal"]
    return f"ITermNode_M1_{(x_min + x_max) // 2}_{(y_min + y_max) // 2}"


def solve(network, keep, loads):
    """Node voltages, NaN where a node is cut off from every source."""
    count = len(network.names)
    first = network.first[keep]
    second = network.second[keep]
    conductance = 1.0 / network.ohms[keep]
    adjacency = sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(count, count)).tocsr()
    _, component = csgraph.connected_components(adjacency, directed=False)
    fed = np.zeros(count, dtype=bool)
    fed_components = np.unique(component[list(network.sources)])
    fed[np.isin(component, fed_components)] = True
    stranded = [node for node, amps in loads.items() if amps != 0.0 and not fed[node]]
    if stranded:
        names = ", ".join(network.names[node] for node in stranded[:5])
        raise FloatingLoad(f"{len(stranded)} loads have no path to a source ({names})")

    fixed = np.zeros(count, dtype=bool)
    fixed[list(network.sources)] = True
    free = np.flatnonzero(fed & ~fixed)

    voltage = np.full(count, np.nan)
    for node, volts in network.sources.items():
        voltage[node] = volts
    matrix = sparse.coo_matrix(
        (np.concatenate([conductance, conductance, -conductance, -conductance]),
         (np.concatenate([first, second, first, second]),
          np.concatenate([first, second, second, first]))),
        shape=(count, count)).tocsr()
    drawn = np.zeros(count)
    for node, amps in loads.items():
        drawn[node] += amps
    fixed_nodes = np.flatnonzero(fixed)
    fixed_volts = voltage[fixed_nodes]
    reduced = matrix[free][:, free].tocsc()
    right = -drawn[free] - matrix[free][:, fixed_nodes] @ fixed_volts
    factor = linalg.splu(reduced, permc_spec="COLAMD")
    solution = factor.solve(right)
    residual = np.linalg.norm(reduced @ solution - right) / max(np.linalg.norm(right), 1e-30)
    if not np.all(np.isfinite(solution)) or residual > RESIDUAL_LIMIT:
        raise InputError(f"the solve did not converge (relative residual {residual:.2e})")
    voltage[free] = solution
    return voltage, residual


class FloatingLoad(Exception):
    pass


def slice_lumped_nodes(network, table, master):
    slices = []
    for item in table["instances"]:
        if item["master"] != master:
            continue
        node = network.index.get(terminal_node(item))
        if node is None:
            raise InputError(f"{item['name']}: no lumped node {terminal_node(item)}")
        slices.append({"name": item["name"], "orient": item["orient"], "origin": item["origin"],
                       "outline": item["outline"], "lumped": node})
    if not slices:
        raise InputError(f"no instance of {master} in the table")
    return slices


def drop_straps(network, keep, item, step, only=False):
    """Removes every step-th M7 strap of the net that crosses one slice's pin
    stripes, or with only set every strap but each step-th."""
    x_min, y_min, x_max, y_max = item["outline"]
    first, second = network.first, network.second
    layer, x, y = network.layer, network.x, network.y
    inside = (x > x_min) & (x < x_max) & (y > y_min) & (y < y_max)
    via = ((layer[first] == "M6") & (layer[second] == "M7")) | ((layer[first] == "M7") & (layer[second] == "M6"))
    strap_x = np.unique(x[first[via & inside[first]]])
    if len(strap_x) < 2:
        raise InputError(f"{item['name']}: fewer than two M7 straps cross the slice")
    if only:
        dropped = np.delete(strap_x, np.arange(0, len(strap_x), step))
    else:
        dropped = strap_x[1::step] if step > 1 else strap_x
    on_strap = (layer == "M7") & np.isin(x, dropped) & inside
    cut = on_strap[first] | on_strap[second]
    keep &= ~cut
    return [int(value) for value in dropped], int(cut.sum())


def crossings(network, keep, item, stripe_y):
    x_min, y_min, x_max, y_max = item["outline"]
    first, second = network.first[keep], network.second[keep]
    layer, x, y = network.layer, network.x, network.y
    nodes = set()
    for low, high in ((first, second), (second, first)):
        via = (layer[low] == "M6") & (layer[high] == "M7")
        candidates = low[via]
        candidates = candidates[(x[candidates] > x_min) & (x[candidates] < x_max)
                                & (y[candidates] > y_min) & (y[candidates] < y_max)]
        nodes.update(int(node) for node in candidates)
    on_stripes = [node for node in nodes if y[node] in stripe_y]
    return sorted(on_stripes), len(nodes) - len(on_stripes)


def read_current_map(path, units):
    """Current of each M5 to M6 via of the slice's own run, in slice units."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read current map {path}: {error}") from None
    vias = []
    with handle:
        header = handle.readline().strip().split(",")
        if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                          "Node1 X location", "Node1 Y location", "Current"]:
            raise InputError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            if {fields[0], fields[3]} != {"M5", "M6"}:
                continue
            try:
                vias.append((round(float(fields[1]) * units), round(float(fields[2]) * units),
                             abs(float(fields[6]))))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    if not vias:
        raise InputError(f"{path}: no M5 to M6 via")
    return np.array(vias)


def place(points, item):
    """Slice coordinates to the top's, by the instance's origin and orientation."""
    origin_x, origin_y = item["origin"]
    sign_x, sign_y = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}.get(item["orient"], (0, 0))
    if sign_x == 0:
        raise InputError(f"{item['name']}: orientation {item['orient']} is not handled")
    return origin_x + sign_x * points[:, 0], origin_y + sign_y * points[:, 1]


def map_weights(network, nodes, vias, item):
    """Shares of the slice's current at its crossings.

    A via's current is split between the two crossings beside it on its
    stripe by the lever rule, as along a uniform stripe held at both ends.
    """
    via_x, via_y = place(vias, item)
    x_min, y_min, x_max, y_max = item["outline"]
    if via_x.min() < x_min or via_x.max() > x_max or via_y.min() < y_min or via_y.max() > y_max:
        raise InputError(f"{item['name']}: the current map does not fit the outline")
    nodes = np.asarray(nodes)
    weights = np.zeros(len(nodes))
    stripes = {}
    for position in np.argsort(network.x[nodes], kind="stable"):
        stripes.setdefault(int(network.y[nodes[position]]), []).append(position)
    # A via node need not sit on the stripe's centre line, so it goes to the
    # nearest stripe within half a stripe pitch.
    stripe_y = np.array(sorted(stripes))
    reach = np.diff(stripe_y).min() / 2 if len(stripe_y) > 1 else np.inf
    for x, y, amps in zip(via_x, via_y, vias[:, 2]):
        nearest = stripe_y[int(np.argmin(np.abs(stripe_y - y)))]
        if abs(nearest - y) >= reach:
            raise InputError(f"{item['name']}: a via of the current map at ({x}, {y}) lies on no stripe "
                             "with a crossing")
        row = stripes[int(nearest)]
        row_x = network.x[nodes[row]]
        right = int(np.searchsorted(row_x, x))
        if right == 0 or right == len(row):
            weights[row[min(right, len(row) - 1)]] += amps
            continue
        left_x, right_x = row_x[right - 1], row_x[right]
        share = (x - left_x) / (right_x - left_x)
        weights[row[right - 1]] += amps * (1 - share)
        weights[row[right]] += amps * share
    if weights.sum() <= 0:
        raise InputError(f"{item['name']}: the current map carries no current")
    return weights / weights.sum()


def stripe_run(network, keep, item, nodes, vias):
    """Worst drop along the pin stripes from a crossing to the slice's vias.

    Neither the top's grid nor the slice's own run holds this part: the top
    feeds the stripes at the crossings alone, and the slice's run holds the
    whole stripe at the supply. Each span between two crossings is a uniform
    line held at both ends, and a stripe end beyond its last crossing is fed
    from that crossing alone.
    """
    x_min, y_min, x_max, y_max = item["outline"]
    first, second = network.first[keep], network.second[keep]
    layer, x, y = network.layer, network.x, network.y
    nodes = np.asarray(nodes)
    stripe_y = np.unique(y[nodes])
    segment = ((layer[first] == "M6") & (layer[second] == "M6") & (y[first] == y[second])
               & np.isin(y[first], stripe_y) & (x[first] > x_min) & (x[first] < x_max)
               & (x[second] > x_min) & (x[second] < x_max) & (x[first] != x[second]))
    if not segment.any():
        raise InputError(f"{item['name']}: no M6 stripe segment over the slice")
    per_unit = float(np.median(network.ohms[keep][segment] / np.abs(x[first[segment]] - x[second[segment]])))

    via_x, via_y = place(vias, item)
    amps = vias[:, 2] * abs(item["amps"]) / vias[:, 2].sum()
    reach = np.diff(stripe_y).min() / 2 if len(stripe_y) > 1 else np.inf
    nearest = stripe_y[np.argmin(np.abs(via_y[:, None] - stripe_y[None, :]), axis=1)]
    worst_volts, where = 0.0, None
    for row in stripe_y:
        on_row = (nearest == row) & (np.abs(via_y - row) < reach)
        if not on_row.any():
            continue
        load_x, load_amps = via_x[on_row].astype(float), amps[on_row]
        ends = np.sort(x[nodes[y[nodes] == row]]).astype(float)
        drop = np.zeros(len(load_x))
        for left, right in zip(ends, ends[1:]):
            inside = (load_x > left) & (load_x < right)
            if inside.sum() == 0:
                continue
            at, source = load_x[inside][:, None], load_x[inside][None, :]
            green = (np.minimum(at, source) - left) * (right - np.maximum(at, source)) / (right - left)
            drop[inside] = per_unit * green @ load_amps[inside]
        for end, beyond in ((ends[0], load_x < ends[0]), (ends[-1], load_x > ends[-1])):
            if beyond.any():
                distance = np.abs(load_x[beyond] - end)
                drop[beyond] = per_unit * np.minimum(distance[:, None], distance[None, :]) @ load_amps[beyond]
        if drop.max() > worst_volts:
            worst_volts = float(drop.max())
            where = (int(load_x[int(np.argmax(drop))]), int(row))
    return worst_volts, where, per_unit


def worst(network, voltage, nodes, supply_volts):
    nodes = np.asarray(nodes, dtype=np.int64)
    nodes = nodes[np.isfinite(voltage[nodes])]
    if len(nodes) == 0:
        return None
    drop = np.abs(voltage[nodes] - supply_volts)
    best = int(nodes[int(np.argmax(drop))])
    return best, float(drop.max())


def reference_percent(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read the check's log {path}: {error}") from None
    match = re.search(r"^Percentage drop\s*:\s*([0-9.]+)\s*%", text, re.M)
    if not match:
        raise InputError(f"{path}: no 'Percentage drop' line")
    return float(match.group(1))


def run_net(arguments, net, log):
    base = Path(arguments.input)
    start = time.time()
    network = read_netlist(base / f"{net}.sp")
    table = read_table(base / f"{net}.instances")
    if table["net"] != net:
        raise InputError(f"{net}.instances is the table of net {table['net']}")
    attach_loads(network, table)
    supply = table["volts"]
    source_volts = set(network.sources.values())
    if len(source_volts) != 1:
        raise InputError(f"sources at more than one voltage: {sorted(source_volts)}")
    source_volts = source_volts.pop()
    log(f"{net}: {len(network.names)} nodes, {len(network.ohms)} resistors, {len(network.sinks)} loads, "
        f"{len(network.sources)} source nodes, {abs(sum(network.sinks.values())):.4f} A "
        f"(read in {time.time() - start:.1f} s)")

    slices = slice_lumped_nodes(network, table, arguments.master)
    owner = {}
    for item in table["instances"]:
        if item["watts"] > 0 and item["master"] != arguments.master:
            owner.setdefault(network.index[terminal_node(item)], item["name"])
    spine_nodes = sorted(owner)
    result = {"net": net, "supply_v": supply, "nodes": len(network.names), "resistors": len(network.ohms),
              "loads_a": abs(sum(network.sinks.values()))}

    # lumped, as the check
    keep = np.ones(len(network.ohms), dtype=bool)
    start = time.time()
    voltage, residual = solve(network, keep, network.sinks)
    grid = np.flatnonzero(np.isfinite(voltage))
    node, drop = worst(network, voltage, grid, source_volts)
    percent = 100 * drop / supply
    reference = reference_percent(Path(arguments.reference) / f"{net}.log")
    result["lumped"] = {
        "worst_pct": round(percent, 4), "worst_node": network.names[node], "check_pct": reference,
        "residual": residual, "seconds": round(time.time() - start, 1)}
    log(f"{net}: lumped load {percent:.3f}% at {network.names[node]}, the check reads {reference:.2f}% "
        f"(residual {residual:.1e}, {time.time() - start:.1f} s)")
    if abs(percent - reference) > REPRODUCTION_TOLERANCE:
        raise InputError(f"{net}: lumped load gives {percent:.3f}%, not the check's {reference:.2f}% "
                         f"(tolerance {REPRODUCTION_TOLERANCE} points)")
    result["lumped"].update(figures(network, voltage, source_volts, supply, spine_nodes, owner,
                                    {item["name"]: [item["lumped"]] for item in slices}))
    if arguments.load == "lumped":
        result["judged"] = result["lumped"]
        return result

    # each slice fed at its crossings
    loads = dict(network.sinks)
    dropped = {}
    for item in slices:
        lumped = item["lumped"]
        attached = (network.first == lumped) | (network.second == lumped)
        item["stripe_y"] = set(int(network.y[node]) for node in
                               np.concatenate([network.second[network.first == lumped],
                                               network.first[network.second == lumped]]))
        keep &= ~attached
        item["amps"] = loads.pop(lumped, 0.0)
        if item["amps"] == 0.0:
            raise InputError(f"{item['name']}: no load on its lumped node")
    for spec, only in [(spec, False) for spec in arguments.drop_straps] + [(spec, True) for spec in arguments.keep_straps]:
        name, _, step = spec.partition(":")
        target = [item for item in slices if item["name"] == name]
        if not target or not step.isdigit() or int(step) < 1 + only:
            raise InputError(f"straps {spec}: give a slice instance and a step")
        dropped[name] = drop_straps(network, keep, target[0], int(step), only)
        log(f"{net}: {name}: straps at x = {dropped[name][0]} removed ({dropped[name][1]} resistors)")

    crossing_nodes = {}
    if arguments.load == "map":
        vias = read_current_map(Path(arguments.current_map) / f"{net}.current.csv", table["units"])
    for item in slices:
        nodes, off = crossings(network, keep, item, item["stripe_y"])
        if not nodes:
            raise InputError(f"{item['name']}: no M7 to M6 via over the slice")
        if arguments.load == "map":
            weights = map_weights(network, nodes, vias, item)
            run_volts, run_at, per_unit = stripe_run(network, keep, item, nodes, vias)
            item["stripe_run"] = {"pct": round(100 * run_volts / supply, 4), "at": run_at,
                                  "ohms_per_um": per_unit * table["units"]}
            log(f"{net}: {item['name']}: stripe run {100 * run_volts / supply:.3f}% at {run_at} "
                f"({per_unit * table['units']:.4f} Ohm/um), not in the solve")
        else:
            weights = np.full(len(nodes), 1.0 / len(nodes))
        for node, weight in zip(nodes, weights):
            loads[node] = loads.get(node, 0.0) + item["amps"] * weight
        crossing_nodes[item["name"]] = nodes
        stripes = len(set(int(network.y[node]) for node in nodes))
        straps = len(set(int(network.x[node]) for node in nodes))
        item["crossings"] = {"nodes": len(nodes), "stripes": stripes, "straps": straps, "off_stripes": off,
                             "largest_share": float(weights.max()), "smallest_share": float(weights.min())}
        if "stripe_run" in item:
            item["crossings"]["stripe_run"] = item["stripe_run"]
        log(f"{net}: {item['name']} ({item['orient']}): {len(nodes)} crossings on {stripes} stripes and "
            f"{straps} straps, shares {weights.min():.2e} to {weights.max():.2e}"
            + (f", {off} vias off its pin stripes" if off else ""))
    start = time.time()
    voltage, residual = solve(network, keep, loads)
    result["judged"] = {"residual": residual, "seconds": round(time.time() - start, 1),
                        "removed_resistors": int((~keep).sum()),
                        "crossings": {item["name"]: item["crossings"] for item in slices},
                        "dropped_straps": {name: value[0] for name, value in dropped.items()}}
    result["judged"].update(figures(network, voltage, source_volts, supply, spine_nodes, owner, crossing_nodes))
    return result


def figures(network, voltage, source_volts, supply, spine_nodes, owner, slice_nodes):
    grid = np.flatnonzero(np.isfinite(voltage))
    node, drop = worst(network, voltage, grid, source_volts)
    spine_node, spine_drop = worst(network, voltage, spine_nodes, source_volts)
    found = {"worst_pct": round(100 * drop / supply, 4), "worst_node": network.names[node],
             "spine_pct": round(100 * spine_drop / supply, 4), "spine_node": network.names[spine_node],
             "spine_instance": owner[spine_node], "slices": {}}
    for name, nodes in slice_nodes.items():
        slice_node, slice_drop = worst(network, voltage, nodes, source_volts)
        found["slices"][name] = {"pct": round(100 * slice_drop / supply, 4), "node": network.names[slice_node]}
    name = max(found["slices"], key=lambda key: found["slices"][key]["pct"])
    found["slice_pct"] = found["slices"][name]["pct"]
    found["slice_node"] = found["slices"][name]["node"]
    found["slice_instance"] = name
    return found


def limit_from(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"no limits.ir_drop_pct in {path}: {error}") from None


def write_report(arguments, results, limit, verdict, lines):
    text = []
    method = {"lumped": "lumped at one node per slice, as the check",
              "even": "even over the strap crossings",
              "map": f"weighted by the slice's current map ({arguments.current_map})"}[arguments.load]
    text.append(f"static drop stand-in, slice load {method}")
    if arguments.drop_straps:
        text.append(f"straps removed: {', '.join(arguments.drop_straps)}")
    if arguments.keep_straps:
        text.append(f"straps kept, every other removed: {', '.join(arguments.keep_straps)}")
    text.append(f"limit {limit}% of {results[0]['supply_v']} V")
    text.append("")
    text.append(f"{'net':<5}{'check':>8}{'lumped':>9}{'worst':>9}{'spine':>9}{'slices':>9}  worst slice node")
    for result in results:
        judged = result["judged"]
        text.append(f"{result['net']:<5}{result['lumped']['check_pct']:>7.2f}%{result['lumped']['worst_pct']:>8.3f}%"
                    f"{judged['worst_pct']:>8.3f}%{judged['spine_pct']:>8.3f}%{judged['slice_pct']:>8.3f}%  "
                    f"{judged['slice_node']} ({judged['slice_instance']})")
    for result in results:
        judged = result["judged"]
        text.append("")
        text.append(f"{result['net']}: spine worst {judged['spine_pct']:.3f}% at {judged['spine_node']} "
                    f"({judged['spine_instance']})")
        for name, figure in judged["slices"].items():
            text.append(f"{result['net']}: {name} worst {figure['pct']:.3f}% at {figure['node']}")
    text.append("")
    text.extend(lines)
    text.append("")
    text.append(f"result: {verdict}")
    Path(arguments.report).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input", required=True, help="folder with NET.sp and NET.instances")
    parser.add_argument("--reference", required=True, help="the check's folder with NET.log")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--master", default="prawn_slice")
    parser.add_argument("--load", choices=["lumped", "even", "map"], default="even")
    parser.add_argument("--current-map", help="the slice run's folder with NET.current.csv")
    parser.add_argument("--drop-straps", action="append", default=[], metavar="INSTANCE:STEP")
    parser.add_argument("--keep-straps", action="append", default=[], metavar="INSTANCE:STEP")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    lines = []

    def log(line):
        print(line, flush=True)
        lines.append(line)

    results = []
    try:
        if arguments.load == "map" and not arguments.current_map:
            raise InputError("--load map needs --current-map")
        if (arguments.drop_straps or arguments.keep_straps) and arguments.load == "lumped":
            raise InputError("--drop-straps needs a distributed load")
        limit = limit_from(arguments.limits)
        for net in arguments.nets:
            results.append(run_net(arguments, net, log))
    except (InputError, FloatingLoad, MemoryError) as error:
        log(f"error: {error}")
        status = 2
        verdict = "ERROR"
        limit = math.nan
        if isinstance(error, FloatingLoad):
            status, verdict = 1, "FAIL"
        Path(arguments.json).write_text(json.dumps({"result": verdict, "error": str(error),
                                                    "nets": results}, indent=1) + "\n")
        Path(arguments.report).write_text("\n".join(lines + ["", f"result: {verdict}"]) + "\n")
        return status

    over = [result["net"] for result in results if result["judged"]["worst_pct"] > limit]
    verdict = "FAIL" if over else "PASS"
    for result in results:
        judged = result["judged"]
        log(f"{result['net']}: {judged['worst_pct']:.3f}% worst, spine {judged['spine_pct']:.3f}% at "
            f"{judged['spine_instance']}, slices {judged['slice_pct']:.3f}% at {judged['slice_node']} "
            f"({judged['slice_instance']}), limit {limit}%")
    log(f"result: {verdict}" + (f" ({', '.join(over)} over {limit}%)" if over else ""))
    summary = {"result": verdict, "load": arguments.load, "current_map": arguments.current_map,
               "drop_straps": arguments.drop_straps, "keep_straps": arguments.keep_straps, "limit_pct": limit, "nets": results}
    Path(arguments.json).write_text(json.dumps(summary, indent=1) + "\n")
    write_report(arguments, results, limit, verdict, lines[:-1 - len(results)])
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
