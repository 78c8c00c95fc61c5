#!/usr/bin/env python3
"""Write doc/latency.rst from the workload runs on RTL and on a gate netlist."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from latency_report import read_run  # noqa: E402

LANES = (0, 1)
SUMMARY = re.compile(r"latency: largest (\d+) cycles \(lane 0 (\d+) over (\d+) messages, lane 1 (\d+) over (\d+) messages\)")
BOUND = re.compile(r"localparam\s+int\s+MaxLatency\s*=\s*(\d+)\s*;")
TWO_PASS_EXPECTED = re.compile(r"localparam\s+int\s+TwoPassLatency\s*=\s*(\d+)\s*;")
TWO_PASS_SUMMARY = re.compile(r"two-pass latency: largest (\d+) cycles \(lane 0 over (\d+) messages, lane 1 over (\d+) messages\)")


def read_two_pass(path):
    """Width, largest two-pass latency and message counts of a workload run below COST_WIDTH 16."""
    problems = []
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        return None, [f"{path}: {error}"]
    closing = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not closing or closing[-1] != "BENCH PASS":
        problems.append(f"{path}: last line is not BENCH PASS")
    failures = [line for line in lines if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed", line)]
    if failures:
        problems.append(f"{path}: {failures[0].strip()}")
    widths = [m.group(1) for m in (re.search(r"COST_WIDTH (\d+)", line) for line in lines) if m]
    figure = [m.group(1) for m in (re.fullmatch(r"FIGURE latency_two_pass_cycles (\d+)", line.strip()) for line in lines) if m]
    summary = [m for m in (TWO_PASS_SUMMARY.fullmatch(line.strip()) for line in lines) if m]
    if len(figure) != 1:
        problems.append(f"{path}: {len(figure)} FIGURE latency_two_pass_cycles lines, not one")
    if len(summary) != 1:
        problems.append(f"{path}: {len(summary)} 'two-pass latency: largest ...' lines, not one")
    if problems:
        return None, problems
    if summary[0].group(1) != figure[0]:
        problems.append(f"{path}: the two-pass summary and its FIGURE line differ")
    return {"width": widths[0] if widths else None, "largest": int(figure[0]),
            "messages": (int(summary[0].group(2)), int(summary[0].group(3)))}, problems


def read_counts(path):
    with open(path) as handle:
        for line in handle:
            match = SUMMARY.fullmatch(line.strip())
            if match:
                return {0: int(match.group(3)), 1: int(match.group(5))}, {0: match.group(2), 1: match.group(4)}
    return None, None


def read_smallest(path):
    # Only read when the testbench prints it; it does not at present.
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"FIGURE latency_lane(\d)_min_cycles (\d+)", line.strip())
            if match:
                found[int(match.group(1))] = match.group(2)
    return found


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--rtl", required=True, help="log of the workload run on RTL")
    arguments.add_argument("--gate", required=True, help="log of the workload run on the netlist")
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--run", required=True, help="the flow run that wrote the netlist, as the doc names it")
    arguments.add_argument("--command", required=True, help="the make command that made the logs and this page")
    arguments.add_argument("--testbench", default="tb/cdf_emulator_tb.sv")
    arguments.add_argument("--two-pass", nargs=2, action="append", default=[], metavar=("WIDTH", "LOG"),
                           help="COST_WIDTH below 16 and the log of its workload run on RTL")
    arguments.add_argument("--output", required=True)
    options = arguments.parse_args()

    problems = []
    rtl, rtl_problems = read_run(options.rtl)
    gate, gate_problems = read_run(options.gate)
    problems += rtl_problems + gate_problems
    counts = {}
    largest = {}
    for name, path in (("RTL", options.rtl), ("netlist", options.gate)):
        try:
            counts[name], largest[name] = read_counts(path)
        except OSError as error:
            problems.append(f"{path}: {error}")
            continue
        if counts[name] is None:
            problems.append(f"{path}: no line 'latency: largest ... messages'")
    for name in ("latency_lane0_cycles", "latency_lane1_cycles", "lane_symbols_per_cycle"):
        if name in rtl and name in gate and rtl[name] != gate[name]:
            problems.append(f"{name} differs between RTL ({rtl[name]}) and netlist ({gate[name]})")
    for name, figures in (("RTL", rtl), ("netlist", gate)):
        if largest.get(name):
            for lane in LANES:
                if figures.get(f"latency_lane{lane}_cycles") != largest[name][lane]:
                    problems.append(f"{name}: lane {lane}'s largest latency differs between the summary and its FIGURE line")
    try:
        bound_match = BOUND.search(Path(options.testbench).read_text())
    except OSError as error:
        bound_match = None
        problems.append(f"{options.testbench}: {error}")
    if bound_match is None:
        problems.append(f"{options.testbench}: no MaxLatency")
    two_pass_match = TWO_PASS_EXPECTED.search(Path(options.testbench).read_text()) if bound_match else None
    if bound_match and two_pass_match is None:
        problems.append(f"{options.testbench}: no TwoPassLatency")
    if not options.two_pass:
        problems.append("no workload run below COST_WIDTH 16 given (--two-pass WIDTH LOG)")
    two_pass = []
    for width, path in options.two_pass:
        run, run_problems = read_two_pass(path)
        problems += run_problems
        if run is None:
            continue
        if run["width"] is not None and run["width"] != width:
            problems.append(f"{path}: the log names COST_WIDTH {run['width']}, not {width}")
        if two_pass_match and run["largest"] > int(two_pass_match.group(1)):
            problems.append(f"{path}: two-pass latency {run['largest']} above the testbench's {two_pass_match.group(1)}")
        two_pass.append((width, path, run))
    try:
        netlist_hash = hashlib.sha256(Path(options.netlist).read_bytes()).hexdigest()
    except OSError as error:
        problems.append(f"{options.netlist}: {error}")
    if problems:
        for problem in problems:
            print(problem)
        print("LATENCY DOC FAIL, doc not written")
        return 1

    bound = int(bound_match.group(1))
    for lane in LANES:
        if int(gate[f"latency_lane{lane}_cycles"]) > bound:
            print(f"note: lane {lane} on the netlist is above the bound of {bound}")
    smallest = {"RTL": read_smallest(options.rtl), "netlist": read_smallest(options.gate)}
    commit = git("rev-parse", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--", "rtl", "tb", "design.json", "tests/cases/workload")
    checkout = f"``{commit}``" + (", with local changes to the RTL, testbench or cases" if changed else "")
    have_smallest = all(lane in smallest[name] for name in smallest for lane in LANES)

    rows = []
    for lane in LANES:
        low = (f"{smallest['RTL'][lane]} / {smallest['netlist'][lane]}" if have_smallest else "not reported")
        rows.append([str(lane), str(counts["netlist"][lane]), low, rtl[f"latency_lane{lane}_cycles"],
                     gate[f"latency_lane{lane}_cycles"], str(bound)])

    lines = [
        ".. Written by scripts/latency_doc.py (make latency-doc) from the logs of make latency.",
        "   Edit the generator and run it again rather than editing this page.",
        "",
        "Latency of cdf_emulator",
        "=======================",
        "",
        "Mode decision schedules on the time from a symbol's acceptance at the west",
        "port to the transfer of its cost message at the east port. The specification",
        f"bounds it at {bound} ``core_clk`` cycles for every symbol on a single-pass array",
        "while ``cost*_ready`` is high, and the pipeline is built to take 6. The",
        "top-level testbench measures it on every message of its sustained workload",
        "(``+test=workload``, both lanes offered a symbol every cycle, same-array runs",
        "included, ``cost*_ready`` held high) and fails the run on any message above",
        "the bound. We run that workload on the RTL and on the final netlist, both",
        "under Verilator without delays, so the figures are whole cycles.",
        "",
    ]
    lines += table("Latency in core_clk cycles, acceptance edge to transfer edge",
                   ["lane", "messages", "smallest", "largest, RTL", "largest, netlist", "bound"],
                   rows, [10, 14, 16, 18, 18, 10])
    lines += [
        "",
        f"The slower lane took {gate['lane_symbols_per_cycle']} symbols per cycle over its steady window on the",
        f"netlist ({rtl['lane_symbols_per_cycle']} on the RTL).",
        "",
    ]
    if not have_smallest:
        lines += [
            "The testbench prints the largest latency of each lane and the number of",
            "messages it measured, not the smallest, so no minimum is given here. A",
            "``FIGURE latency_lane0_min_cycles`` and ``latency_lane1_min_cycles`` line",
            "from the testbench would be taken into the table by the generator.",
            "",
        ]
    expected = int(two_pass_match.group(1))
    lines += [
        "Two-pass arrays below ``COST_WIDTH`` 16",
        "---------------------------------------",
        "",
        "With ``COST_WIDTH`` below 16 the cost generator takes a sixteen-symbol",
        "array in two passes, and its message is transferred at edge 7 (plan,",
        "Latency). The testbench, built once for each width, checks that every",
        f"two-pass message is transferred exactly ``TwoPassLatency`` = {expected} cycles after its",
        "symbol's acceptance; the figures below are its workload run on the RTL.",
        "",
    ]
    lines += table("Two-pass latency in core_clk cycles, workload run on RTL",
                   ["``COST_WIDTH``", "two-pass messages (lane 0 / lane 1)", "largest", "testbench", "met"],
                   [[width, f"{run['messages'][0]} / {run['messages'][1]}", str(run["largest"]), str(expected),
                     "yes" if run["largest"] <= expected else "no"] for width, _, run in two_pass],
                   [16, 30, 14, 14, 10])
    lines += [
        "",
        "Only the workload run is repeated on the netlist, from one seed. The",
        "testbench's other runs (back-pressure, frames and tile reloads, host access,",
        "resets) run on the RTL alone, and the narrower generators are not simulated",
        "as netlists.",
        "",
        "Source of the figures",
        "---------------------",
        "",
    ]
    lines += table("Run that made this page", ["item", "value"], [
        ["generator", "``scripts/latency_doc.py``, on the logs of ``make latency``"],
        ["command", f"``{options.command}``"],
        ["checkout (RTL, testbench, cases)", checkout],
        ["netlist", f"{options.run}, ``{options.netlist}``"],
        ["netlist sha256", f"``{netlist_hash}``"],
        ["logs", ", ".join(f"``{path}``" for path in [options.rtl, options.gate] + [p for _, p, _ in two_pass])],
    ], [30, 70])
    text = "\n".join(lines) + "\n"
    Path(options.output).write_text(text)
    print(f"{options.output} written: lane 0 {gate['latency_lane0_cycles']}, lane 1 {gate['latency_lane1_cycles']} "
          f"cycles on the netlist, bound {bound}")
    print("LATENCY DOC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
