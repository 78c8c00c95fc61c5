"""Scan shift testbench on eight short chains in tests/cases/gate, under Icarus."""

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "gate" / "scan_shift_tb.sv"
CHAINS = ROOT / "tests" / "cases" / "gate" / "shift_chains.v"
GOOD = "0 3 0\n1 3 1\n2 3 0\n3 3 0\n4 3 0\n5 3 0\n6 3 0\n7 3 0\n"


@pytest.fixture(scope="module")
def simulation(tmp_path_factory):
    folder = tmp_path_factory.mktemp("shift")
    program = folder / "scan_shift_tb.vvp"
    subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program), str(CHAINS), str(BENCH)],
                   check=True, capture_output=True, text=True)

    def run(table_text):
        table = folder / "chains.table"
        table.write_text(table_text)
        result = subprocess.run(["vvp", "-n", str(program), f"+chains={table}"], capture_output=True, text=True,
                                timeout=60)
        return result.stdout
    return run


def test_good_table(simulation):
    output = simulation(GOOD)
    assert "chain 1: length 3, inverting, 33 bits checked, 0 mismatches" in output
    assert output.count(", PASS\n") == 8
    assert "SCAN SHIFT PASS" in output


@pytest.mark.parametrize("old, new, chain", [
    ("3 3 0", "3 4 0", 3),
    ("3 3 0", "3 2 0", 3),
    ("1 3 1", "1 3 0", 1),
    ("7 3 0", "7 3 1", 7),
])
def test_wrong_chain(simulation, old, new, chain):
    output = simulation(GOOD.replace(old, new))
    assert f"chain {chain}: length" in output
    assert [line for line in output.splitlines() if line.endswith(", FAIL")][0].startswith(f"chain {chain}:")
    assert "SCAN SHIFT FAIL (1 of 8 chains)" in output


@pytest.mark.parametrize("text, message", [
    (GOOD + "xx\n", "bad line"),
    (GOOD.replace("7 3 0", "7 3 0 more"), "bad line"),
    (GOOD.replace("7 3 0\n", ""), "chain 7 missing"),
    (GOOD.replace("7 3 0", "6 3 0"), "bad line"),
])
def test_bad_table(simulation, text, message):
    output = simulation(text)
    assert f"SCAN SHIFT FAIL: {message}" in output
