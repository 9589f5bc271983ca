import json
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

SCRIPT = Path(__file__).with_name("ir_standin.py")
VOLTS = 0.7

# slice outline, its M6 pin stripes and the top's M7 straps, in database units
OUTLINE = (0, 2000, 10000, 8000)
STRIPES = [3000, 4000, 5000, 6000, 7000]
STRAPS = [1000, 3000, 6000, 8000]
LUMPED_X = 5000
SPINE_STRAP = 11000
SLICE_WATTS = 0.07
CELL_WATTS = 0.0007
CELLS = [2000, 5000, 8000]


def grid(straps=STRAPS):
    resistors = []
    node = "Node_{}_{}_{}".format

    # straps from rail to rail, with one via to each rail
    for x in straps + [SPINE_STRAP]:
        for y in range(0, 10000, 1000):
            resistors.append((node("M7", x, y), node("M7", x, y + 1000), 0.05))
        for y in (0, 10000):
            resistors.append((node("M7", x, y), node("M8", x, y), 0.02))
    rail = sorted(straps + [SPINE_STRAP])
    for y in (0, 10000):
        for left, right in zip(rail, rail[1:]):
            resistors.append((node("M8", left, y), node("M8", right, y), 0.01 * (right - left) / 1000))

    # pin stripes, a via at each crossing, the lumped node at the centre
    for y in STRIPES:
        points = sorted(set(STRAPS + [LUMPED_X]))
        for left, right in zip(points, points[1:]):
            resistors.append((node("M6", left, y), node("M6", right, y), 0.2 * (right - left) / 1000))
        for x in straps:
            resistors.append((node("M6", x, y), node("M7", x, y), 0.1))
        resistors.append((f"ITermNode_M1_{LUMPED_X}_5000", node("M6", LUMPED_X, y), 1e-3))

    # spine cells on their own strap
    for y in CELLS:
        resistors.append((f"ITermNode_M1_{SPINE_STRAP}_{y}", node("M7", SPINE_STRAP, y), 0.5))

    # sources on the rails
    sources = []
    for x in rail:
        for y in (0, 10000):
            sources.append(("M8", x - 100, y - 100, x + 100, y + 100))
            resistors.append((node("M8", x, y), f"BPinNode_M8_{x}_{y}", 1e-3))
    return resistors, sources


def write_netlist(path, resistors, extra=""):
    lines = ["* Netlist for VDD on default", "", "* Resistive network"]
    lines += [f"R{number} {first} {second} R={ohms:.6e}" for number, (first, second, ohms) in enumerate(resistors)]
    lines += ["", "* Sinks"]
    path.write_text("\n".join(lines) + "\n" + extra)


def write_table(path, sources, orient="R0", origin=(0, 2000)):
    lines = ["units 1000 net VDD volts 0.7 kind POWER"]
    lines += [f"source {layer} {{{x0} {y0} {x1} {y1}}}" for layer, x0, y0, x1, y1 in sources]
    x0, y0, x1, y1 = OUTLINE
    lines.append(f"u_slice prawn_slice 1 {orient} {{{origin[0]} {origin[1]}}} {{{x0} {y0} {x1} {y1}}} "
                 f"{{500 2500 9500 7500}} {SLICE_WATTS}")
    for number, y in enumerate(CELLS):
        lines.append(f"cell_{number} INVx1_ASAP7_75t_R 0 R0 {{10900 {y - 100}}} {{10900 {y - 100} 11100 {y + 100}}} "
                     f"{{10900 {y - 10} 11100 {y + 10}}} {CELL_WATTS}")
    lines.append("fill_0 FILLERxp5_ASAP7_75t_R 0 R0 {10000 0} {10000 0 10100 270} {10000 260 10100 280} 0")
    path.write_text("\n".join(lines) + "\n")


def independent(resistors, sources):
    """Dense nodal solution with the lumped slice load."""
    names = sorted({name for first, second, _ in resistors for name in (first, second)})
    index = {name: number for number, name in enumerate(names)}
    matrix = np.zeros((len(names), len(names)))
    for first, second, ohms in resistors:
        a, b = index[first], index[second]
        matrix[a, a] += 1 / ohms
        matrix[b, b] += 1 / ohms
        matrix[a, b] -= 1 / ohms
        matrix[b, a] -= 1 / ohms
    drawn = np.zeros(len(names))
    drawn[index[f"ITermNode_M1_{LUMPED_X}_5000"]] = SLICE_WATTS / VOLTS
    for y in CELLS:
        drawn[index[f"ITermNode_M1_{SPINE_STRAP}_{y}"]] += CELL_WATTS / VOLTS
    fixed = set()
    for layer, x0, y0, x1, y1 in sources:
        for name in names:
            parts = name.split("_")
            if parts[0] in ("Node", "BPinNode") and parts[1] == layer and \
                    x0 <= int(parts[2]) <= x1 and y0 <= int(parts[3]) <= y1:
                fixed.add(index[name])
    free = [number for number in range(len(names)) if number not in fixed]
    voltage = np.full(len(names), VOLTS)
    fixed_list = sorted(fixed)
    right = -drawn[free] - matrix[np.ix_(free, fixed_list)] @ voltage[fixed_list]
    voltage[free] = np.linalg.solve(matrix[np.ix_(free, free)], right)
    return 100 * (VOLTS - voltage.min()) / VOLTS


def write_case(folder, straps=STRAPS, percent=None, netlist_extra="", orient="R0", origin=(0, 2000)):
    resistors, sources = grid(straps)
    folder.mkdir(parents=True, exist_ok=True)
    write_netlist(folder / "VDD.sp", resistors, netlist_extra)
    write_table(folder / "VDD.instances", sources, orient, origin)
    if percent is None:
        percent = independent(resistors, sources)
    (folder / "VDD.log").write_text(f"Percentage drop  : {percent:.2f} %\n")
    (folder / "limits.toml").write_text("[limits]\nir_drop_pct = 1.5\n")
    return percent


def run(folder, *options):
    command = [sys.executable, str(SCRIPT), "--input", str(folder), "--reference", str(folder),
               "--nets", "VDD", "--limits", str(folder / "limits.toml"),
               "--report", str(folder / "report.txt"), "--json", str(folder / "result.json"), *options]
    status = subprocess.run(command, capture_output=True, text=True).returncode
    result = json.loads((folder / "result.json").read_text())
    return status, result


def test_lumped_load_matches_an_independent_solution(tmp_path):
    expected = write_case(tmp_path)
    status, result = run(tmp_path, "--load", "lumped")
    lumped = result["nets"][0]["lumped"]
    assert lumped["worst_pct"] == pytest.approx(expected, abs=1e-3)
    assert lumped["worst_node"] == f"ITermNode_M1_{LUMPED_X}_5000"
    assert lumped["spine_instance"] == "cell_1"
    assert status == (1 if expected > 1.5 else 0)


def test_reproduction_off_by_more_than_tolerance_is_an_error(tmp_path):
    expected = write_case(tmp_path)
    write_case(tmp_path, percent=expected + 0.2)
    status, result = run(tmp_path, "--load", "lumped")
    assert status == 2
    assert "not the check's" in result["error"]


def test_crossings_lower_the_peak(tmp_path):
    write_case(tmp_path)
    status, result = run(tmp_path, "--load", "even")
    net = result["nets"][0]
    crossings = net["judged"]["crossings"]["u_slice"]
    assert crossings["nodes"] == len(STRIPES) * len(STRAPS)
    assert net["judged"]["removed_resistors"] == len(STRIPES)
    assert net["judged"]["slice_pct"] < net["lumped"]["slice_pct"]
    assert net["judged"]["worst_pct"] < net["lumped"]["worst_pct"]
    assert status in (0, 1)


def test_fewer_straps_give_a_higher_drop(tmp_path):
    write_case(tmp_path)
    _, full = run(tmp_path, "--load", "even")
    status, half = run(tmp_path, "--load", "even", "--drop-straps", "u_slice:2")
    assert half["nets"][0]["judged"]["dropped_straps"]["u_slice"] == STRAPS[1::2]
    assert half["nets"][0]["judged"]["crossings"]["u_slice"]["straps"] == len(STRAPS) // 2
    assert half["nets"][0]["judged"]["slice_pct"] > full["nets"][0]["judged"]["slice_pct"]
    assert status in (0, 1)


def test_current_map_follows_orientation(tmp_path):
    # mirrored about y: the map's via at slice x = 9.0 um lands on the strap at 1000
    write_case(tmp_path, orient="MY", origin=(10000, 2000))
    (tmp_path / "map").mkdir()
    (tmp_path / "map" / "VDD.current.csv").write_text(
        "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
        "M5,9.0000,1.0000,M6,9.0000,1.0000,1.000e-03\n"
        "M1,1.0000,1.0000,M1,2.0000,1.0000,5.000e-03\n")
    status, result = run(tmp_path, "--load", "map", "--current-map", str(tmp_path / "map"))
    judged = result["nets"][0]["judged"]
    assert judged["crossings"]["u_slice"]["largest_share"] == pytest.approx(1.0)
    assert judged["slice_node"] == "Node_M6_1000_3000"
    assert status in (0, 1)


def test_unparsed_line_is_an_error(tmp_path):
    write_case(tmp_path, netlist_extra="X1 Node_M7_1000_0 0 1.0\n")
    status, result = run(tmp_path, "--load", "even")
    assert status == 2
    assert "unparsed line" in result["error"]


def test_missing_netlist_is_an_error(tmp_path):
    write_case(tmp_path)
    (tmp_path / "VDD.sp").unlink()
    status, result = run(tmp_path, "--load", "even")
    assert status == 2
    assert result["result"] == "ERROR"


def test_missing_current_map_is_an_error(tmp_path):
    write_case(tmp_path)
    status, _ = run(tmp_path, "--load", "map", "--current-map", str(tmp_path / "none"))
    assert status == 2


def test_stripe_run_of_a_via_between_two_crossings(tmp_path):
    # the slice's whole current at one via midway between straps 1000 and 3000
    write_case(tmp_path)
    (tmp_path / "map").mkdir()
    (tmp_path / "map" / "VDD.current.csv").write_text(
        "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
        "M5,2.0000,1.0000,M6,2.0000,1.0000,1.000e-03\n")
    status, result = run(tmp_path, "--load", "map", "--current-map", str(tmp_path / "map"))
    run_figure = result["nets"][0]["judged"]["crossings"]["u_slice"]["stripe_run"]
    ohms_per_dbu = 0.2 / 1000
    expected = 100 * ohms_per_dbu * (SLICE_WATTS / VOLTS) * 2000 / 4 / VOLTS
    assert run_figure["pct"] == pytest.approx(expected, rel=1e-3)
    assert run_figure["at"] == [2000, 3000]
    assert result["nets"][0]["judged"]["crossings"]["u_slice"]["largest_share"] == pytest.approx(0.5)
    assert status in (0, 1)


def test_ground_net_reads_as_the_power_net(tmp_path):
    expected = write_case(tmp_path)
    table = tmp_path / "VDD.instances"
    table.write_text(table.read_text().replace("kind POWER", "kind GROUND"))
    _, result = run(tmp_path, "--load", "lumped")
    assert result["nets"][0]["lumped"]["worst_pct"] == pytest.approx(expected, abs=1e-3)


def test_netlist_with_its_own_loads_and_sources(tmp_path):
    # a writer that finishes gives I and V lines; the table's rules then stay unused
    resistors, sources = grid()
    expected = write_case(tmp_path)
    lines = [f"I0 ITermNode_M1_{LUMPED_X}_5000 0 {SLICE_WATTS / VOLTS:.6e}"]
    lines += [f"I{number + 1} ITermNode_M1_{SPINE_STRAP}_{y} 0 {CELL_WATTS / VOLTS:.6e}"
              for number, y in enumerate(CELLS)]
    names = {name for first, second, _ in resistors for name in (first, second)}
    held = sorted(name for name in names if name.split("_")[0] in ("Node", "BPinNode")
                  and any(name.split("_")[1] == layer and x0 <= int(name.split("_")[2]) <= x1
                          and y0 <= int(name.split("_")[3]) <= y1 for layer, x0, y0, x1, y1 in sources))
    lines += ["", "* Sources"] + [f"V{number} {name} 0 {VOLTS}" for number, name in enumerate(held)]
    write_netlist(tmp_path / "VDD.sp", resistors, "\n".join(lines) + "\n.end\n")
    table = tmp_path / "VDD.instances"
    table.write_text(table.read_text().replace(f" {SLICE_WATTS}\n", " 0\n"))
    _, result = run(tmp_path, "--load", "lumped")
    assert result["nets"][0]["lumped"]["worst_pct"] == pytest.approx(expected, abs=1e-3)
