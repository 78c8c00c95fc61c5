#!/usr/bin/env python3
"""Activity table of a netlist's pins and ports from a value change dump, as sign-off writes it."""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[(\d+):(\d+)\]")

# sign-off's own loop, applied once the table is read
APPLY = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def fail(message):
    print(f"SCAN ACTIVITY FAIL: {message}")
    sys.exit(1)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Every port bit and every connected instance pin, each with its net."""
    tokens = TOKEN.findall(re.sub(r"//.*", "", path.read_text()))
    ports = {}
    pins = {}
    unmapped = []
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    for statement in statements:
        if not statement or statement[0] in ("module", "endmodule", "wire", "assign"):
            if statement and statement[0] == "assign":
                unmapped.append("assign " + " ".join(statement[1:]))
            continue
        if statement[0] in ("input", "output", "inout"):
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                bits = [f"{name_of(statement[6])}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name_of(statement[1])]
            ports.update({bit: bit for bit in bits})
            continue

        # cell instance: master name ( .PIN(net), .PIN({net, ...}), ... )
        instance = name_of(statement[1])
        position = 3
        while position < len(statement) - 1:
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            connection = []
            position += 2
            while True:
                token = statement[position]
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
                if token != "(" or depth > 1:
                    connection.append(token)
                position += 1
            if not connection:
                continue
            nets = [""]
            for token in connection:
                if token == ",":
                    nets.append("")
                elif token not in "{}":
                    nets[-1] += name_of(token)
            if connection[0] != "{":
                pins[f"{instance}.{pin}"] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{instance}.{pin}[{index}]"] = net
    for name, net in pins.items():
        if "'" in net:
            unmapped.append(f"{name} tied to the constant {net}")
    return ports, pins, unmapped


def read_header(handle, scope):
    """Each dumped bit of the scope with its code and bit index, and the time unit in ps."""
    stack = []
    codes = {}
    unit = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if unit == "":
            unit = words[0]
        if words[0] == "$timescale":
            unit = "".join(words[1:2]).replace("$end", "")
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and ".".join(stack) == scope:
            width, code, name = int(words[2]), words[3], name_of(words[4])
            bounds = RANGE.fullmatch(words[5]) if len(words) > 6 else None
            if width == 1 and not bounds:
                codes[name] = (code, 0)
            elif bounds:
                high, low = int(bounds.group(1)), int(bounds.group(2))
                step = -1 if high >= low else 1
                for offset, index in enumerate(range(high, low + step, step)):
                    codes[f"{name}[{index}]"] = (code, offset)
        elif words[0] == "$enddefinitions":
            scale = re.fullmatch(r"(1|10|100)(ps|ns)", unit or "")
            if not scale:
                fail(f"dump timescale {unit} is not 1, 10 or 100 ps or ns")
            return codes, int(scale.group(1)) * (1000 if scale.group(2) == "ns" else 1)
    fail("no $enddefinitions in the dump header")


def measure(handle, watched, widths, start, end):
    """Toggles, time high and time unknown of every watched bit over (start, end]."""
    value = {key: "x" for key in watched}
    since = dict.fromkeys(watched, start)
    high = dict.fromkeys(watched, 0)
    unknown = dict.fromkeys(watched, 0)
    toggles = dict.fromkeys(watched, 0)
    time = 0
    steps = 0

    def settle(key, now):
        span = now - since[key]
        if value[key] == "1":
            high[key] += span
        elif value[key] != "0":
            unknown[key] += span
        since[key] = now

    def change(key, new):
        if time > start:
            settle(key, time)
            if {value[key], new} == {"0", "1"}:
                toggles[key] += 1
        value[key] = new

    for line in handle:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
            if time > end:
                break
            if time > start:
                steps += 1
        elif head and head in "01xXzZ":
            code = line[1:].strip()
            if (code, 0) in watched:
                change((code, 0), head.lower())
        elif head and head in "bB":
            bits, code = line[1:].split()
            width = widths.get(code)
            if width is None:
                continue
            bits = bits.lower().rjust(width, bits[0] if bits[0] in "xz" else "0")
            for offset, bit in enumerate(bits):
                if (code, offset) in watched:
                    change((code, offset), bit)
    if time < end:
        fail(f"the dump ends at {time} before the window ends at {end}")
    if steps == 0:
        fail("no value change inside the window")
    for key in watched:
        settle(key, end)
    return toggles, high, unknown


def quote(name):
    return "".join("\\" + c if c in '\\[]$"' else c for c in name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--scope", default="scan_shift_tb.dut")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--sim-period-ns", type=float, default=10.0)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--max-unknown", type=float, default=0.5, help="largest unknown fraction of the window for a net")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.vcd, args.netlist):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"no file {path}")
    if args.end_ns <= args.start_ns:
        fail(f"empty window {args.start_ns} to {args.end_ns} ns")
    cycles = (args.end_ns - args.start_ns) / args.sim_period_ns
    if cycles < 1 or abs(cycles - round(cycles)) > 1e-6:
        fail(f"window {args.start_ns} to {args.end_ns} ns is not a whole number of {args.sim_period_ns} ns periods")

    ports, pins, unmapped = read_netlist(args.netlist)
    if not pins:
        fail(f"no instance pins in {args.netlist}")
    with args.vcd.open() as handle:
        codes, unit_ps = read_header(handle, args.scope)
        targets = {**ports, **pins}
        unmapped += [f"{name} on net {net}" for name, net in targets.items() if net not in codes and "'" not in net]
        if unmapped:
            fail(f"{len(unmapped)} pins and ports not in the dump's scope {args.scope}, first: " + "; ".join(unmapped[:5]))
        watched = {codes[net] for net in targets.values()}
        widths = {}
        for code, offset in codes.values():
            widths[code] = max(widths.get(code, 0), offset + 1)

        start, end = round(args.start_ns * 1000 / unit_ps), round(args.end_ns * 1000 / unit_ps)
        toggles, high, unknown = measure(handle, watched, widths, start, end)

    span = end - start
    dominated = sorted(net for net in set(targets.values()) if unknown[codes[net]] > args.max_unknown * span)
    if dominated:
        fail(f"{len(dominated)} nets unknown for more than {args.max_unknown:.0%} of the window, first: " + ", ".join(dominated[:5]))

    # Density per second at the shift clock: toggles per simulated cycle over the target period.
    scale = 1.0 / (round(cycles) * args.period_ns * 1e-9)
    lines = []
    for name, net in sorted(targets.items()):
        key = codes[net]
        known = span - unknown[key]
        lines.append(f'set "::so::activity({quote(name)})" {{{toggles[key] * scale:.6g} {high[key] / known if known else 0:.6g}}}')
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n" + APPLY)
    partly = sum(1 for net in set(targets.values()) if unknown[codes[net]])
    print(f"{len(pins)} pins and {len(ports)} ports over {round(cycles)} cycles ({args.start_ns} to {args.end_ns} ns), "
          f"{partly} nets unknown for part of the window")
    print("SCAN ACTIVITY PASS")


if __name__ == "__main__":
    main()
