#!/usr/bin/env python3
"""Judge the clock report of scripts/clock_skew.tcl.

Usage: clock_skew.py LOG --corner CORNER --level LEVEL [--block-result LOG]

The registers behind a level's ports (the slice) or behind the slices' ports
(the spine) must reach their clock within the port-register skew of the
budgets from the mean arrival of all registers on clk. At the top, the
slices' registers, at the arrival at each slice's clock pin plus the slice's
own mean insertion delay, must meet the spine's mean within the skew between
the levels. Registers at the top's own ports are reported; sign-off's clocks
check judges them.
"""
import argparse
import re
import sys

# budgets document: port register skew against the mean, and the skew
# between the levels that the slice's minimum output delay covers
PORT_SKEW_PS = 30.0
LEVEL_SKEW_PS = 20.0


def read(path):
    clocks = {}
    groups = {}
    blocks = {}
    ended = False
    for line in open(path):
        match = re.match(r"CLOCK (\S+) registers (\d+) insertion mean (\S+) min (\S+) max (\S+)", line)
        if match:
            clocks[match.group(1)] = [int(match.group(2))] + [float(v) for v in match.groups()[2:]]
            continue
        match = re.match(r"CLOCK (\S+) (ports|boundary) (\d+) worst_skew (\S+) at (\S+)", line)
        if match:
            groups[(match.group(1), match.group(2))] = (int(match.group(3)), float(match.group(4)), match.group(5))
            continue
        match = re.match(r"CLOCK block (\S+) arrival (\S+)", line)
        if match:
            blocks[match.group(1)] = float(match.group(2))
        elif line.startswith("CLOCK end"):
            ended = True
        elif line.startswith("CLOCK unclocked"):
            clocks.setdefault("unclocked", []).append(line.split()[2])
    if not ended:
        sys.exit(f"CLOCK FAIL: {path} did not reach its end")
    return clocks, groups, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--block-result")
    args = parser.parse_args()

    clocks, groups, blocks = read(args.log)
    failures = []
    unclocked = clocks.pop("unclocked", [])
    if unclocked:
        failures.append(f"{len(unclocked)} register clock pins have no arrival, such as {unclocked[0]}")
    if "clk" not in clocks:
        print(f"CLOCK FAIL: {args.log} has no registers on clk")
        return 1

    print(f"{args.level} at {args.corner}, arrivals in ps from the clock port")
    print(f"{'clock':<6} {'registers':>9} {'mean':>7} {'min':>7} {'max':>7}")
    for name, (count, mean, low, high) in sorted(clocks.items()):
        print(f"{name:<6} {count:>9} {mean:>7.1f} {low:>7.1f} {high:>7.1f}")

    judged = "boundary" if args.level == "prawn_mla" else "ports"
    for (name, group), (count, worst, pin) in sorted(groups.items()):
        verdict = "reported"
        if name == "clk" and group == judged:
            verdict = "pass" if abs(worst) <= PORT_SKEW_PS else "fail"
            if count == 0:
                verdict = "fail"
                failures.append(f"no {group} registers found on clk")
            elif verdict == "fail":
                failures.append(f"{group} register {pin} is {worst:+.1f} ps from the mean, over {PORT_SKEW_PS:.0f} ps")
        print(f"{group} registers on {name}: {count}, worst {worst:+.1f} ps at {pin} ({verdict})")
    if ("clk", judged) not in groups:
        failures.append(f"the report has no {judged} registers on clk")

    if args.block_result:
        block_clocks, _, _ = read(args.block_result)
        if "clk" not in block_clocks:
            failures.append(f"{args.block_result} has no insertion delay on clk")
        elif not blocks:
            failures.append("no block clock pins in the report")
        else:
            inside = block_clocks["clk"][1]
            spine = clocks["clk"][1]
            print(f"slice insertion delay, mean, from {args.block_result}: {inside:.1f} ps")
            for pin, value in sorted(blocks.items()):
                skew = value + inside - spine
                verdict = "pass" if abs(skew) <= LEVEL_SKEW_PS else "fail"
                print(f"{pin}: pin {value:.1f} ps, slice registers {value + inside:.1f} ps, "
                      f"{skew:+.1f} ps from the spine's mean ({verdict})")
                if verdict == "fail":
                    failures.append(f"the registers behind {pin} are {skew:+.1f} ps from the spine's mean, "
                                    f"over {LEVEL_SKEW_PS:.0f} ps")

    for failure in failures:
        print(f"CLOCK FAIL: {failure}")
    if not failures:
        print(f"CLOCK PASS: {args.level} at {args.corner}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
