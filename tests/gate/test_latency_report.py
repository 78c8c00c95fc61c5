"""Latency report on the bench output in tests/cases/gate."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
REPORT = ROOT / "scripts" / "latency_report.py"
OUTPUT = ROOT / "tests" / "cases" / "gate" / "workload_output.txt"


def report(tmp_path, gate_text, planned=None):
    gate = tmp_path / "gate.log"
    gate.write_text(gate_text)
    output = tmp_path / "latency.txt"
    command = [sys.executable, str(REPORT), "--rtl", str(OUTPUT), "--gate", str(gate),
               "--netlist", str(OUTPUT), "--output", str(output)]
    if planned is not None:
        command += ["--planned", str(planned)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, output.read_text()


def test_equal_runs(tmp_path):
    result, text = report(tmp_path, OUTPUT.read_text())
    assert result.returncode == 0, text
    assert "latency_lane1_cycles                8          8  yes" in text
    assert text.splitlines()[-1] == "LATENCY PASS"


def test_planned_latency(tmp_path):
    text = OUTPUT.read_text()
    lane0 = next(line for line in text.splitlines() if line.startswith("FIGURE latency_lane0_cycles"))
    lane1 = next(line for line in text.splitlines() if line.startswith("FIGURE latency_lane1_cycles"))
    assert lane0.split()[-1] == "9" and lane1.split()[-1] == "8"
    result, written = report(tmp_path, text, planned=9)
    assert result.returncode == 1
    assert "latency_lane1_cycles 8 on the RTL, planned 9" in written
    assert "latency_lane0_cycles" not in "".join(line for line in written.splitlines() if "planned 9" in line
                                                  and "lane0" in line)
    assert written.splitlines()[-1] == "LATENCY FAIL"


@pytest.mark.parametrize("old, new, message", [
    ("FIGURE latency_lane0_cycles 9\n", "", "FIGURE latency_lane0_cycles missing"),
    ("FIGURE latency_lane1_cycles 8", "FIGURE latency_lane1_cycles 10", "latency_lane1_cycles differs"),
    ("BENCH PASS\n", "BENCH FAIL (1 errors)\n", "last line is not BENCH PASS"),
    ("test workload", "%Error: tb/cdf_emulator_tb.sv:10: assertion\ntest workload", "%Error"),
    ("FIGURE latency_cycles 9\n", "FIGURE latency_cycles 9\nFIGURE latency_cycles 9\n", "printed twice"),
    ("BENCH PASS\n- tb", "- tb", "last line is not BENCH PASS"),
])
def test_failing_runs(tmp_path, old, new, message):
    text = OUTPUT.read_text()
    assert old in text
    result, written = report(tmp_path, text.replace(old, new, 1))
    assert result.returncode == 1
    assert message in written
    assert written.splitlines()[-1] == "LATENCY FAIL"


def test_missing_log(tmp_path):
    gate = tmp_path / "none.log"
    output = tmp_path / "latency.txt"
    result = subprocess.run([sys.executable, str(REPORT), "--rtl", str(OUTPUT), "--gate", str(gate),
                             "--netlist", str(OUTPUT), "--output", str(output)], capture_output=True, text=True)
    assert result.returncode == 1
    assert output.read_text().splitlines()[-1] == "LATENCY FAIL"
