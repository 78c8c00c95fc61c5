"""Scan chain tracer on the small netlists in tests/cases/gate."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TRACER = ROOT / "scripts" / "scan_chains.py"
CASES = ROOT / "tests" / "cases" / "gate"


def run(netlist, tmp_path):
    table = tmp_path / "chains.table"
    result = subprocess.run([sys.executable, str(TRACER), str(netlist), "--chains", "2", "--table", str(table)],
                            capture_output=True, text=True)
    return result, table


def edited(tmp_path, old, new):
    text = (CASES / "chains_good.v").read_text()
    assert old in text
    path = tmp_path / "edited.v"
    path.write_text(text.replace(old, new, 1))
    return path


def test_good_chains(tmp_path):
    result, table = run(CASES / "chains_good.v", tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "SCAN TRACE PASS"
    # chain 0: three flops and one inverter, chain 1: three flops behind a clock gate
    assert table.read_text() == "0 3 0\n1 3 1\n"
    assert "core_clk" in result.stdout and "fabric_clk" in result.stdout


def test_cut_chain(tmp_path):
    result, table = run(CASES / "chains_cut.v", tmp_path)
    assert result.returncode == 1
    assert "chain 0: cut after flop 1" in result.stdout
    assert "2 of 6 scan flops on no chain" in result.stdout
    assert result.stdout.splitlines()[-1] == "SCAN TRACE FAIL"
    assert not table.exists()


@pytest.mark.parametrize("old, new, message", [
    (".SI(flop_d_qn));", ".SI(\\flop_a.q_n ));", "chain 0: forks after flop 1"),
    (".Y(scan_out[0]));", ".Y(data_out));", "chain 0: cut after flop 3"),
    ("assign scan_out[1] = flop_f_qn;", "assign scan_out[1] = flop_e_qn;", "chain 1: forks after flop 2"),
    (".SI(flop_e_qn));", ".SI(flop_f_qn));", "chain 1: cut after flop 2"),
    (".CLK(gated_clock),\n    .QN(flop_e_qn)", ".CLK(clknet_leaf),\n    .QN(flop_e_qn)", "chain 1: clocked by core_clk, fabric_clk"),
    (".SE(enable_buffered),\n    .SI(net1)", ".SE(data_in),\n    .SI(net1)", "chain 0: scan enables from data_in, scan_enable"),
    (".ENA(data_in),\n    .SE(scan_enable)", ".ENA(data_in),\n    .SE(data_in)", "clock gate u_gate.u_icg: SE from data_in"),
    ("BUFx2_ASAP7_75t_R enable_buffer", "INVx1_ASAP7_75t_R enable_buffer",
     "chain 0: scan enables from inverted scan_enable, scan_enable"),
])
def test_broken_chains(tmp_path, old, new, message):
    result, table = run(edited(tmp_path, old, new), tmp_path)
    assert result.returncode == 1
    assert message in result.stdout, result.stdout
    assert not table.exists()


def test_two_modules(tmp_path):
    path = tmp_path / "two.v"
    path.write_text((CASES / "chains_good.v").read_text() * 2)
    result, _ = run(path, tmp_path)
    assert result.returncode == 1
    assert "SCAN TRACE FAIL: more than one module" in result.stdout


def test_missing_netlist(tmp_path):
    result, _ = run(tmp_path / "none.v", tmp_path)
    assert result.returncode == 1
    assert result.stdout.startswith("SCAN TRACE FAIL")


def test_break_helper(tmp_path):
    order = tmp_path / "chains.order"
    subprocess.run([sys.executable, str(TRACER), str(CASES / "chains_good.v"), "--chains", "2", "--order", str(order)],
                   check=True, capture_output=True)
    broken = tmp_path / "broken.v"
    helper = ROOT / "tests" / "gate" / "break_chain.py"
    subprocess.run([sys.executable, str(helper), str(CASES / "chains_good.v"), str(order), str(broken), "--chain", "1"],
                   check=True, capture_output=True)
    result, _ = run(broken, tmp_path)
    assert result.returncode == 1
    assert "chain 1: cut after flop 1 (flop_d$_DFF_P_)" in result.stdout
    assert "chain 0:" not in result.stdout
