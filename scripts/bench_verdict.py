#!/usr/bin/env python3
"""Verdict of one testbench run, allowing a listed two-pass latency miss."""
import argparse
import re
import sys

TWO_PASS = re.compile(r"^BENCH FAIL at [\d.]+ ns: lane [01] message \d+: two-pass latency (\d+) cycles, not \d+$")
FAIL_LINE = re.compile(r"^BENCH FAIL at ")
SUMMARY = re.compile(r"^BENCH FAIL \(\d+ errors(, run stopped)?\)$")
TOOL_ERROR = re.compile(r"%Error|%Fatal|Assertion failed")


def verdict(lines, status, listed):
    """PASS, LISTED or FAIL, with the reason."""
    if status != 0:
        return "FAIL", f"exit status {status}"
    errors = [line for line in lines if TOOL_ERROR.search(line)]
    if errors:
        return "FAIL", errors[0]
    results = [line for line in lines if not line.startswith("- ")]
    if results and results[-1] == "BENCH PASS" and not any(FAIL_LINE.match(line) for line in lines):
        return "PASS", "BENCH PASS"
    if listed is None:
        return "FAIL", next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS line")

    # Every failing line must be the two-pass latency line with the listed figure.
    misses = 0
    for line in lines:
        if not line.startswith("BENCH FAIL"):
            continue
        if SUMMARY.match(line):
            continue
        match = TWO_PASS.match(line)
        if not match:
            return "FAIL", line
        if int(match.group(1)) != listed:
            return "FAIL", f"two-pass latency {match.group(1)}, listed {listed}: {line}"
        misses += 1
    if misses == 0 or not any(SUMMARY.match(line) for line in results[-2:]):
        return "FAIL", "no BENCH PASS and no listed miss"
    return "LISTED", f"{misses} two-pass messages at {listed} cycles, the listed miss"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("--two-pass-listed", type=int, help="two-pass latency figure on the pending list")
    args = parser.parse_args()
    try:
        with open(args.log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    result, reason = verdict(lines, args.status, args.two_pass_listed)
    print(f"{result} {reason}")
    return 0 if result in ("PASS", "LISTED") else 1


if __name__ == "__main__":
    sys.exit(main())
