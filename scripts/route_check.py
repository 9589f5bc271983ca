#!/usr/bin/env python3
"""Fail when the router's report holds a violation or its log an open net."""
import os
import re
import sys

report, log = sys.argv[1], sys.argv[2]
for path in (report, log):
    if not os.path.exists(path):
        sys.exit(f"route_check: {path} is missing")
counts = {}
for line in open(report):
    match = re.match(r"violation type: (.*)", line)
    if match:
        counts[match.group(1).strip()] = counts.get(match.group(1).strip(), 0) + 1
text = open(log).read()
if "Took" not in text and "detailed_route" not in text:
    sys.exit(f"route_check: {log} shows no detailed route")
opens = "FLW-0602" in text or "unrouted nets" in text
total = sum(counts.values())
for kind, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{count:8d}  {kind}")
print(f"route_check: {total} violations{', route left open' if opens else ''}")
sys.exit(1 if total or opens else 0)
