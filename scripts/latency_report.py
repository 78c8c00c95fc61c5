#!/usr/bin/env python3
"""Compare the workload run's latency and throughput figures on RTL and on a gate netlist."""

import argparse
import hashlib
import re
import subprocess
import sys

FIGURES = ["latency_cycles", "latency_lane0_cycles", "latency_lane1_cycles", "lane_symbols_per_cycle"]
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|\$error")


def read_run(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        return {}, [f"{path}: {error}"]
    problems = []
    # Verilator's own closing lines start with "- ".
    closing = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not closing or closing[-1] != "BENCH PASS":
        problems.append(f"{path}: last line is not BENCH PASS")
    failures = [line for line in lines if FAILURE.search(line)]
    if failures:
        problems.append(f"{path}: {failures[0].strip()}")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if match and match.group(1) in FIGURES:
            if match.group(1) in figures:
                problems.append(f"{path}: FIGURE {match.group(1)} printed twice")
            figures[match.group(1)] = match.group(2)
    for name in FIGURES:
        if name not in figures:
            problems.append(f"{path}: FIGURE {name} missing")
    return figures, problems


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--rtl", required=True, help="log of the workload run on RTL")
    arguments.add_argument("--gate", required=True, help="log of the workload run on the netlist")
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--output", required=True)
    arguments.add_argument("--planned", type=int, help="single-pass latency that the plan derives, in cycles")
    options = arguments.parse_args()

    rtl, rtl_problems = read_run(options.rtl)
    gate, gate_problems = read_run(options.gate)
    problems = rtl_problems + gate_problems
    try:
        netlist = f"{options.netlist} (sha256 {digest(options.netlist)})"
    except OSError as error:
        netlist = options.netlist
        problems.append(f"{options.netlist}: {error}")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb/cdf_emulator_tb.sv", "tb/models",
                              "design.json", "tests/cases/workload"],
                             capture_output=True, text=True).stdout.strip()
    if commit and changed:
        commit += " with local changes to the RTL, testbench or cases"

    lines = [
        "Workload run (+test=workload) of the top-level testbench, on RTL and on a gate netlist",
        f"commit {commit or 'unknown'}, netlist {netlist}",
        "",
        f"{'figure':<26} {'RTL':>10} {'netlist':>10}  equal",
    ]
    unequal = []
    for name in FIGURES:
        rtl_value = rtl.get(name, "missing")
        gate_value = gate.get(name, "missing")
        equal = name in rtl and name in gate and rtl_value == gate_value
        if name in rtl and name in gate and not equal:
            unequal.append(name)
        lines.append(f"{name:<26} {rtl_value:>10} {gate_value:>10}  {'yes' if equal else 'no'}")
    # Cycle figures of an equivalent netlist must match the RTL's, since the simulation has no delays.
    for name in unequal:
        problems.append(f"{name} differs between RTL and netlist")
    if options.planned is not None:
        for run, figures in (("RTL", rtl), ("netlist", gate)):
            for name in ("latency_lane0_cycles", "latency_lane1_cycles"):
                if name in figures and figures[name] != str(options.planned):
                    problems.append(f"{name} {figures[name]} on the {run}, planned {options.planned}")
        lines.append(f"planned single-pass latency {options.planned} cycles")
    lines.append("")
    lines.extend(problems)
    lines.append("LATENCY FAIL" if problems else "LATENCY PASS")
    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
