#!/usr/bin/env python3
"""Write a copy of a gate netlist with one scan link tied low, for the negative scan tests."""

import argparse
import re
import sys


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("netlist")
    arguments.add_argument("order", help="chain order written by scripts/scan_chains.py --order")
    arguments.add_argument("output")
    arguments.add_argument("--chain", type=int, default=3)
    options = arguments.parse_args()

    flops = []
    with open(options.order) as handle:
        for line in handle:
            chain, place, name = line.split(maxsplit=2)
            if int(chain) == options.chain:
                flops.append((int(place), name.strip()))
    if not flops:
        print(f"no flops of chain {options.chain} in {options.order}")
        return 1

    # The link into the middle flop is cut, so both halves of the chain keep flops.
    place, name = sorted(flops)[len(flops) // 2]
    with open(options.netlist) as handle:
        text = handle.read()
    instance = re.compile(r"(\n\s*SDF\w+\s+\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^()]*)(\))")
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        print(f"flop {name} found {len(matches)} times in {options.netlist}")
        return 1
    match = matches[0]
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"chain {options.chain}: SI of flop {place + 1} of {len(flops)} ({name}) tied low, was {match.group(2).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
