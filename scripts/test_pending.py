import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("pending.py")

ROWS = """\
prawn_mla:ir               tool: 3.99% on VDD
slice_equiv                undecided only: ends INCONCLUSIVE (exit 2) after 40 minutes
frozen_ir_standin_map      reads 2.005% on VDD against 1.5%
"""


def run(tmp_path, name, log_lines, rows=ROWS):
    pending = tmp_path / "pending"
    pending.write_text(rows)
    log = tmp_path / f"{name}.log"
    if log_lines is not None:
        log.write_text("".join(line + "\n" for line in log_lines))
    result = subprocess.run([sys.executable, SCRIPT, name, log, pending])
    return "open" if result.returncode == 0 else "fail"


@pytest.mark.parametrize(
    "lines, expected",
    [
        (["equiv: prawn_slice: FAIL (exit 2, out)", "outcome: undecided"], "open"),
        (["equiv: prawn_slice: FAIL (exit 1, out)", "outcome: different"], "fail"),
        (["outcome: refused"], "fail"),
        (["outcome: failed"], "fail"),
        (["equiv: no netlist build/x.v, run the flow for prawn_slice first"], "fail"),
        (["outcome: undecided, or so"], "fail"),
        (None, "fail"),
    ],
)
def test_outcome_row(tmp_path, lines, expected):
    assert run(tmp_path, "slice_equiv", lines) == expected


def test_plain_row_covers_any_failure(tmp_path):
    assert run(tmp_path, "frozen_ir_standin_map", ["limit 1.5%"]) == "open"


def test_unlisted_step_fails(tmp_path):
    assert run(tmp_path, "top_equiv", ["outcome: undecided"]) == "fail"


def test_name_is_whole(tmp_path):
    assert run(tmp_path, "slice", ["outcome: undecided"]) == "fail"
    assert run(tmp_path, "prawn_mla", ["x"]) == "fail"


def test_missing_pending_fails(tmp_path):
    log = tmp_path / "a.log"
    log.write_text("outcome: undecided\n")
    result = subprocess.run([sys.executable, SCRIPT, "slice_equiv", log, tmp_path / "none"])
    assert result.returncode == 1
