#!/usr/bin/env python3
"""Measured tables of the integration notes, from a final layout and its sign-off run."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

DESIGN = "cdf_emulator"
MODES = ("func", "scan_shift")
CORNERS = ("SS", "TT", "FF")
BEGIN = re.compile(r"^\.\. begin generated: (\w+)$")
END = re.compile(r"^\.\. end generated: (\w+)$")


class Missing(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"no file {path}")
    return path


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


# layout
def read_def(path):
    pins = {}
    supplies = defaultdict(list)
    halos = {}
    blockages = []
    section = None
    unit = None
    die = None
    current = None
    with open(need(path)) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = numbers
            elif re.match(r"^(PINS|COMPONENTS|BLOCKAGES) \d+ ;", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "PINS":
                match = re.match(r"^- (\S+) \+ NET (\S+)", text)
                if match:
                    current = {"name": match.group(1), "layers": [], "rects": [], "at": None,
                               "use": "POWER" if "USE POWER" in text else "GROUND" if "USE GROUND" in text else "SIGNAL"}
                    pins[current["name"]] = current
                    continue
                match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and current:
                    current["layers"].append(match.group(1))
                    current["rects"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
                    continue
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
                if match and current:
                    current["at"] = (int(match.group(1)), int(match.group(2)))
            elif section == "COMPONENTS" and "+ HALO" in text:
                match = re.match(r"^- (\S+) (\S+) .*\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
                if match:
                    halos[match.group(1)] = (match.group(2), tuple(int(value) for value in match.groups()[2:]))
            elif section == "BLOCKAGES" and text.startswith("- "):
                blockages.append(text)
    if unit is None or die is None or not pins:
        raise Missing(f"{path}: no units, die area or pins")
    for pin in pins.values():
        if pin["at"] is None:
            raise Missing(f"{path}: pin {pin['name']} is not placed")
    return unit, die, pins, halos, blockages


SIDE_GROUPS = [
    ("west", "lane 0 symbols", ["sym0_*"]),
    ("west", "lane 1 symbols", ["sym1_*"]),
    ("east", "lane 0 costs", ["cost0_*"]),
    ("east", "lane 1 costs", ["cost1_*"]),
    ("north", "AHB-Lite, fabric clock and reset", ["ahb_*", "fabric_clk", "fabric_rst_n"]),
    ("north", "core clock", ["core_clk"]),
    ("north", "core reset and scan", ["core_rst_n", "scan_*"]),
]


def side_of(pin, die):
    x, y = pin["at"]
    boxes = [(x + a, y + b, x + c, y + d) for _, a, b, c, d in pin["rects"]]
    if not boxes:
        return "unknown"
    if min(box[0] for box in boxes) <= die[0]:
        return "west"
    if max(box[2] for box in boxes) >= die[2]:
        return "east"
    if max(box[3] for box in boxes) >= die[3]:
        return "north"
    if min(box[1] for box in boxes) <= die[1]:
        return "south"
    return "inside"


def compress(names):
    runs = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and runs and runs[-1][0] == match.group(1):
            base, first, last = runs[-1]
            step = int(match.group(2)) - last
            if abs(step) == 1 and (first == last or step == (1 if last > first else -1)):
                runs[-1][2] = int(match.group(2))
                continue
        runs.append([match.group(1), int(match.group(2)), int(match.group(2))] if match else [name, None, None])
    return [base if first is None else f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]"
            for base, first, last in runs]


def pin_table(unit, die, pins):
    rows = []
    seen = set()
    for side, label, patterns in SIDE_GROUPS:
        names = [name for name, pin in pins.items() if pin["use"] == "SIGNAL"
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not names:
            raise Missing(f"no pins for {label}")
        seen.update(names)
        sides = {side_of(pins[name], die) for name in names}
        if sides != {side}:
            raise Missing(f"{label}: pins on {', '.join(sorted(sides))}, planned on the {side} edge")
        along = 1 if side in ("west", "east") else 0
        ordered = sorted(names, key=lambda name: pins[name]["at"][along], reverse=along == 1)
        first = pins[ordered[0]]["at"][along] / unit
        last = pins[ordered[-1]]["at"][along] / unit
        layers = sorted({layer for name in names for layer in pins[name]["layers"]})
        axis = "y" if along else "x"
        order = ", ".join(f"``{run}``" for run in compress(ordered))
        rows.append([side, label, str(len(names)), ", ".join(layers),
                     f"{axis} {first:.2f} to {last:.2f}", order])
    left = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in seen)
    if left:
        raise Missing(f"pins in no group: {', '.join(left[:5])}")
    return list_table("Signal pins in order, north to south on the west and east edges, west to east on the north edge (um)",
                      ["edge", "ports", "pins", "layers", "span", "order"], rows, [8, 26, 7, 9, 18, 32])


def strap_table(unit, die, pins):
    rows = []
    for name in ("VDD", "VSS"):
        pin = pins.get(name)
        if pin is None:
            raise Missing(f"no supply pin {name}")
        x0, y0 = pin["at"]
        shapes = [(layer, x0 + a, y0 + b, x0 + c, y0 + d) for layer, a, b, c, d in pin["rects"]]
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            raise Missing(f"{name}: pin shapes on {', '.join(sorted(layers))}")
        centres = sorted((shape[1] + shape[3]) / 2 / unit for shape in shapes)
        widths = {round((shape[3] - shape[1]) / unit, 3) for shape in shapes}
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(steps) != 1:
            raise Missing(f"{name}: straps of several widths or pitches")
        low = min(shape[2] for shape in shapes) / unit
        high = max(shape[4] for shape in shapes) / unit
        rows.append([name, layers.pop(), str(len(shapes)), f"{widths.pop():.3f}", f"{steps.pop():.2f}",
                     f"{centres[0]:.2f}", f"{centres[-1]:.2f}", f"{low:.2f} to {high:.2f}"])
    return list_table("Supply pins, vertical straps (um from the die origin)",
                      ["net", "layer", "straps", "width", "pitch", "first centre x", "last centre x", "y"],
                      rows, [8, 8, 8, 8, 8, 14, 14, 18])


def keepout_table(unit, halos, blockages):
    by_master = defaultdict(list)
    for instance, (master, halo) in halos.items():
        by_master[master].append(halo)
    rows = []
    for master in sorted(by_master):
        sizes = {tuple(value / unit for value in halo) for halo in by_master[master]}
        text = ", ".join("/".join(f"{value:g}" for value in size) for size in sorted(sizes))
        rows.append([f"halo around ``{master}``", str(len(by_master[master])), f"{text} um (west/south/east/north)"])
    kinds = defaultdict(int)
    for blockage in blockages:
        kind = "soft placement blockage" if "PLACEMENT + SOFT" in blockage else "placement blockage" if "PLACEMENT" in blockage \
            else "routing blockage"
        kinds[kind] += 1
    for kind, count in sorted(kinds.items()):
        rows.append([kind, str(count), "channels between macros" if "soft" in kind else "see the layout"])
    if not rows:
        raise Missing("no halos or blockages in the layout")
    return list_table("Keep-outs in the layout", ["item", "count", "size"], rows, [40, 10, 50])


# timing
PORT_GROUPS = [
    ("west", "``sym*_valid``, ``sym*_data`` in", "input", ["sym*_valid", "sym*_data*"]),
    ("west", "``sym*_ready`` out", "output", ["sym*_ready"]),
    ("east", "``cost*_ready`` in", "input", ["cost*_ready"]),
    ("east", "``cost*_valid``, ``cost*_data`` out", "output", ["cost*_valid", "cost*_data*"]),
    ("north", "``ahb_*`` in", "input", ["ahb_hsel", "ahb_haddr*", "ahb_htrans*", "ahb_hwrite", "ahb_hsize*",
                                         "ahb_hwdata*", "ahb_hready"]),
    ("north", "``ahb_*`` out", "output", ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata*"]),
    ("north", "``scan_in*`` in", "input", ["scan_in*"]),
    ("north", "``scan_out*`` out", "output", ["scan_out*"]),
]
EXAMPLES = ["sym0_valid", "sym0_ready", "cost0_ready", "cost0_valid", "ahb_hsel", "ahb_hrdata[0]", "scan_in[0]",
            "scan_out[0]"]


def read_slacks(path):
    slacks = []
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("slack\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise Missing(f"{path}: unread slack line {line.strip()}")
                _, side, role, is_port, value, end, start = fields
                slacks.append((side, role, is_port == "1", float(value), end, start))
    if not slacks:
        raise Missing(f"{path}: no slack lines")
    return slacks


def worst(slacks, side, direction, patterns):
    values = []
    for slack_side, role, is_port, value, end, start in slacks:
        if slack_side != side:
            continue
        name = end if direction == "output" else start
        if direction == "output" and not is_port:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            values.append(value)
    return min(values) if values else None


def budget(ports, example, mode, direction):
    for entry in ports:
        if mode not in entry.get("modes", MODES) or not fnmatch.fnmatchcase(example, entry["name"]):
            continue
        if f"{direction}_ns" in entry:
            return f"{entry[f'{direction}_ns'][1] * 1000:.0f}"
        if f"{direction}_pct" in entry:
            return f"{entry[f'{direction}_pct'][1]}% of the period"
    return "none stated"


def port_slack_table(signoff, ports):
    rows = []
    for mode in MODES:
        slacks = {corner: read_slacks(signoff / "timing" / mode / corner / "sta.tsv") for corner in CORNERS}
        for (side, label, direction, patterns), example in zip(PORT_GROUPS, EXAMPLES):
            row = [side, label, mode, budget(ports, example, mode, direction)]
            for check, digits in (("max", 0), ("min", 1)):
                for corner in CORNERS:
                    value = worst(slacks[corner], check, direction, patterns)
                    if value is None:
                        raise Missing(f"{mode} {corner}: no {check} slack for {label}")
                    row.append(f"{value * 1000:.{digits}f}")
            rows.append(row)
    return list_table("Worst slack at each port group (ps), by mode and corner",
                      ["edge", "ports", "mode", "budget outside (ps)", "setup SS", "setup TT", "setup FF",
                       "hold SS", "hold TT", "hold FF"], rows, [7, 22, 9, 12, 8, 8, 8, 8, 8, 8])


def report_items(report, check):
    try:
        return {item["name"]: item for item in report["checks"][check]["items"]}
    except KeyError:
        raise Missing(f"sign-off report has no {check} check")


SKEW = re.compile(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over$")


def insertion_table(report):
    items = report_items(report, "clocks")
    rows = []
    for clock in ("core_clk", "fabric_clk"):
        for corner in CORNERS:
            name = f"port_skew/func/{corner}/{clock}"
            if name not in items:
                raise Missing(f"sign-off report has no clocks item {name}")
            match = SKEW.match(items[name]["text"])
            if not match:
                raise Missing(f"unread clocks item {name}: {items[name]['text']}")
            skew, bound, _, _, mean, _, count = match.groups()
            rows.append([f"``{clock}``", corner, count, f"{float(mean) * 1000:.0f}", f"{float(skew) * 1000:.0f}",
                         f"{float(bound) * 1000:.1f}"])
    return list_table("Clock insertion delay to the port registers, functional mode (ps)",
                      ["clock", "corner", "port registers", "mean insertion", "largest deviation from the mean",
                       "sign-off bound"], rows, [14, 10, 14, 14, 24, 14])


def shift_table(signoff):
    rows = []
    for corner in CORNERS:
        slacks = read_slacks(signoff / "timing" / "scan_shift" / corner / "sta.tsv")
        links = [value for side, role, is_port, value, end, start in slacks if end.endswith("/SI")]
        setup = [value for side, role, is_port, value, end, start in slacks if side == "max" and end.endswith("/SI")]
        hold = [value for side, role, is_port, value, end, start in slacks if side == "min" and end.endswith("/SI")]
        if not links:
            raise Missing(f"scan_shift {corner}: no scan input endpoints")
        rows.append([corner, str(len(hold)), f"{min(setup) * 1000:.0f}", f"{min(hold) * 1000:.1f}"])
    return list_table("Shift timing of the chain links, scan_shift mode at 100 MHz (ps)",
                      ["corner", "links", "worst setup slack", "worst hold slack"], rows, [15, 15, 35, 35])


# scan
CHAIN = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+(\w+)\s+(.*)$")


def chain_table(path):
    rows = []
    passed = False
    with open(need(path)) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = CHAIN.match(line)
            if match:
                chain, clock, flops, _, inverters, inverting, trace, _ = match.groups()
                if trace != "ok":
                    raise Missing(f"{path}: chain {chain} traced {trace}")
                rows.append([chain, f"``{clock}``", flops, inverting, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``"])
            passed |= line == "SCAN TRACE PASS"
    if not passed or len(rows) != 8:
        raise Missing(f"{path}: {len(rows)} chains, {'passed' if passed else 'no SCAN TRACE PASS'}")
    return list_table("Scan chains", ["chain", "clock", "flops", "inverts", "input", "output"], rows,
                      [8, 16, 10, 10, 28, 28])


# power
def ir_table(report):
    items = report_items(report, "ir")
    rows = []
    for net in ("VDD", "VSS"):
        name = f"drop/{net}"
        if name not in items:
            raise Missing(f"sign-off report has no ir item {name}")
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", items[name]["text"])
        if not match:
            raise Missing(f"unread ir item {name}: {items[name]['text']}")
        percent, bound, millivolts, instance, x, y = match.groups()
        rows.append([net, f"{float(percent):.2f}", millivolts, bound, f"``{instance}`` at ({x}, {y})"])
    return list_table("Static IR drop on the workload's power, typical corner",
                      ["rail", "drop (%)", "drop (mV)", "limit (%)", "worst point (um)"], rows, [10, 12, 12, 12, 54])


def read_breakdown(path):
    rows = defaultdict(list)
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["table"]].append(fields)
    if not rows.get("group") or not rows.get("total"):
        raise Missing(f"{path}: no group or total rows")
    return rows


def power_table(breakdown):
    total = float(breakdown["total"][0]["total_mw"])
    rows = []
    for row in breakdown["group"]:
        share = 100 * float(row["total_mw"]) / total
        rows.append([row["label"], row["instances"], row["internal_mw"], row["switching_mw"], row["leakage_mw"],
                     row["total_mw"], f"{share:.1f}"])
    last = breakdown["total"][0]
    rows.append(["total", last["instances"], last["internal_mw"], last["switching_mw"], last["leakage_mw"],
                 last["total_mw"], "100.0"])
    return list_table("Power by group on the workload's activity, typical corner (mW)",
                      ["group", "cells", "internal", "switching", "leakage", "total", "share (%)"], rows,
                      [34, 10, 11, 11, 11, 11, 12])


def flavor_table(breakdown):
    total = float(breakdown["total"][0]["total_mw"])
    cells = sum(int(row["instances"]) for row in breakdown["flavor"] if row["key"] != "macro")
    rows = []
    for row in breakdown["flavor"]:
        count = int(row["instances"])
        share = f"{100 * count / cells:.1f}" if row["key"] != "macro" else ""
        rows.append([row["label"], row["instances"], share, row["leakage_mw"], row["total_mw"],
                     f"{100 * float(row['total_mw']) / total:.1f}"])
    return list_table("Power by Vt flavor (mW), macros' assumed access power aside",
                      ["flavor", "cells", "share of cells (%)", "leakage", "total", "share of power (%)"], rows,
                      [16, 12, 18, 14, 14, 18])


def macro_table(breakdown):
    rows = []
    for row in breakdown["macro"]:
        rows.append([f"``{row['key']}``", row["instances"], row["internal_mw"], row["switching_mw"], row["leakage_mw"],
                     row["total_mw"], row["label"]])
    return list_table("Each macro's power, Liberty against the specification's assumption (mW per instance)",
                      ["macro", "count", "internal", "switching", "leakage", "Liberty total", "assumed"], rows,
                      [26, 9, 11, 11, 11, 14, 12])


def mode_table(report, breakdown, scan):
    items = report_items(report, "power")
    figures = report["checks"]["power"].get("figures", {})
    match = re.match(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$", items.get("total", {}).get("text", ""))
    if not match or "power_mw" not in figures:
        raise Missing("sign-off report has no power total")
    milliwatts, run, mode, corner = match.groups()
    ours = float(breakdown["total"][0]["total_mw"])
    views = sum(float(row["total_mw"]) for row in breakdown["group"] if row["key"] == "macro")
    rows = [
        [mode, f"``+{run}``", corner, f"{figures['power_mw']['value']:.2f}", f"{ours:.2f}", f"{ours - views:.2f}"],
    ]
    # The specification's macro figure is for an access every cycle at 800 MHz, so the shift row
    # leaves it out and keeps the macros' own views.
    scan_total = float(scan["total"][0]["total_mw"])
    scan_assumed = sum(float(row["total_mw"]) for row in scan["group"] if row["key"] == "macro_assumed")
    scan_views = sum(float(row["total_mw"]) for row in scan["group"] if row["key"] == "macro")
    rows.append(["scan_shift", "shift testbench, every chain full", "TT", "not measured",
                 f"{scan_total - scan_assumed:.2f} (estimate)",
                 f"{scan_total - scan_assumed - scan_views:.2f} logic alone, macros left out"])
    return list_table("Power per mode (mW)", ["mode", "activity", "corner", "sign-off", "breakdown",
                                              "macros at the specification's figure alone"], rows,
                      [14, 20, 10, 16, 16, 24])


def build_tables(options):
    unit, die, pins, halos, blockages = read_def(options.layout_def)
    signoff = Path(options.signoff)
    report = json.loads(need(signoff / "report.json").read_text())
    with open(need(options.config), "rb") as handle:
        config = tomllib.load(handle)
    ports = config.get("timing", {}).get("port", [])
    for include in config.get("include", []):
        with open(need(include), "rb") as handle:
            included = tomllib.load(handle)
        ports += included.get("timing", {}).get("port", [])
    breakdown = read_breakdown(options.power)
    layout_odb = Path(options.layout_def).with_suffix(".odb").resolve()
    power_odb = [row["label"] for row in breakdown.get("input", []) if row["key"] == "odb"]
    if not power_odb or Path(power_odb[0]).resolve() != layout_odb:
        raise Missing(f"{options.power} is not of {layout_odb}: run make power-breakdown on that layout")
    scan = read_breakdown(options.scan_power)
    scan_odb = [row["label"] for row in scan.get("input", []) if row["key"] == "odb"]
    if not scan_odb or Path(scan_odb[0]).resolve() != layout_odb:
        raise Missing(f"{options.scan_power} is not of {layout_odb}: run make power-scan on that layout")
    return {
        "pins": pin_table(unit, die, pins),
        "port_slack": port_slack_table(signoff, ports),
        "insertion": insertion_table(report),
        "chains": chain_table(options.chains),
        "shift": shift_table(signoff),
        "straps": strap_table(unit, die, pins),
        "ir": ir_table(report),
        "power_modes": mode_table(report, breakdown, scan),
        "power_groups": power_table(breakdown),
        "power_flavors": flavor_table(breakdown),
        "power_macros": macro_table(breakdown),
        "keepouts": keepout_table(unit, halos, blockages),
    }


def rewrite(path, tables, source):
    lines = Path(path).read_text().split("\n")
    output = []
    inside = None
    done = set()
    for line in lines:
        begin = BEGIN.match(line)
        end = END.match(line)
        if begin:
            inside = begin.group(1)
            if inside not in tables:
                raise Missing(f"{path}: no table {inside}")
            output += [line, ""]
            output += tables[inside]
            output += ["", f"Source: {source}.", ""]
            done.add(inside)
        elif end:
            if end.group(1) != inside:
                raise Missing(f"{path}: end of {end.group(1)} inside {inside}")
            output.append(line)
            inside = None
        elif inside is None:
            output.append(line)
    if inside is not None:
        raise Missing(f"{path}: block {inside} not ended")
    left = sorted(set(tables) - done)
    if left:
        raise Missing(f"{path}: no block for {', '.join(left)}")
    Path(path).write_text("\n".join(output))


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--layout-def", required=True, help="DEF of the final layout")
    arguments.add_argument("--signoff", required=True, help="sign-off's run folder, with report.json and timing/")
    arguments.add_argument("--chains", required=True, help="scan chain report of scripts/scan_chains.py")
    arguments.add_argument("--power", required=True, help="breakdown.tsv of scripts/power_breakdown.tcl")
    arguments.add_argument("--scan-power", required=True, help="breakdown.tsv of the same layout on the shift activity")
    arguments.add_argument("--config", default=f"signoff/{DESIGN}.toml", help="sign-off configuration, for the port budgets")
    arguments.add_argument("--source", required=True, help="the run that made the figures, as the doc names it")
    arguments.add_argument("--write", help="rewrite the marked blocks of this document")
    options = arguments.parse_args()
    try:
        tables = build_tables(options)
        if options.write:
            rewrite(options.write, tables, options.source)
            print(f"{options.write}: {len(tables)} tables written")
        else:
            for name, lines in tables.items():
                print(f".. {name}\n")
                print("\n".join(lines) + "\n")
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"INTEGRATION TABLES FAIL: {error}")
        return 1
    print("INTEGRATION TABLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
