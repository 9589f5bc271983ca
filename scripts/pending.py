#!/usr/bin/env python3
"""Exit 0 when signoff/pending makes a failed step open, 1 when it fails.

A row names the step, then the reason. A reason that starts with "WORD only:"
covers the step only when the step's log holds the line "outcome: WORD".
"""
import re
import sys
from pathlib import Path

PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def is_open(name, log, pending=PENDING):
    if not Path(pending).exists():
        return False
    for row in Path(pending).read_text().splitlines():
        fields = row.split(None, 1)
        if not fields or fields[0] != name:
            continue
        reason = fields[1] if len(fields) > 1 else ""
        match = re.match(r"(\w+) only:", reason)
        if not match:
            return True
        if not Path(log).exists():
            return False
        return f"outcome: {match.group(1)}" in Path(log).read_text().splitlines()
    return False


if __name__ == "__main__":
    sys.exit(0 if is_open(*sys.argv[1:]) else 1)
