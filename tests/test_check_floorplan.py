"""The floorplan check fails on a slice with a fault of each kind."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = "tests/cases/floorplan_bad_slice.def"
EXPECTED = [
    "floorplan utilization",
    "pin clk_core on the west edge",
    "pin imp_valid on M6",
    "SRAM sram_1 is FN",
    "in the pin gap of sram_0",
    "flops without scan",
    "without a scan output",
]


def test_bad_slice_fails():
    run = subprocess.run(
        [sys.executable, "scripts/check_floorplan.py", "lc_slice", "--placed", CASE, "--floorplan", CASE],
        cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(run.stdout)
    assert run.returncode == 1, f"exit {run.returncode}, expected 1"
    failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL ")]
    missing = [text for text in EXPECTED if not any(text in line for line in failures)]
    assert not missing, f"no failure reported for {missing}"


if __name__ == "__main__":
    test_bad_slice_fails()
    print("test_check_floorplan: PASS")
