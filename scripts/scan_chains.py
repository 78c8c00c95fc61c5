#!/usr/bin/env python3
"""Trace every scan chain of a flat gate netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bodhBODH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at character {position}")
        tokens.append(next(group for group in match.groups() if group is not None))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends inside a statement")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but read '{token}' (token {self.index})")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number but read '{token}'")
        return int(token)

    # One net, a constant, or a concatenation, as a list of bit names
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            return [f"const:{value.lower()}"] * int(width)
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()))
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.aliases = defaultdict(set)
        modules = 0
        while parser.peek() is not None:
            if parser.take() != "module":
                raise NetlistError("expected a module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            self.top = parser.name()
            while parser.take() != ";":
                pass
            self.read_body(parser)

    def read_body(self, parser):
        while True:
            keyword = parser.peek()
            if keyword == "endmodule":
                parser.take()
                return
            if keyword in ("input", "output", "inout", "wire"):
                parser.take()
                high = low = None
                if parser.peek() == "[":
                    parser.take()
                    high = parser.number()
                    parser.take(":")
                    low = parser.number()
                    parser.take("]")
                while True:
                    name = parser.name()
                    if keyword != "wire":
                        self.ports[name] = keyword
                        self.widths[name] = (high, low)
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                parser.take()
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target].add(source)
                    self.aliases[source].add(target)
            else:
                self.read_cell(parser)

    def read_cell(self, parser):
        cell = parser.name()
        instance = parser.name()
        pins = {}
        parser.take("(")
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.name()
            parser.take("(")
            bits = [] if parser.peek() == ")" else parser.expression()
            parser.take(")")
            pins[pin] = bits
            if parser.peek() == ",":
                parser.take()
        parser.take(")")
        parser.take(";")
        if instance in self.cells:
            raise NetlistError(f"instance {instance} appears twice")
        self.cells[instance] = (cell, pins)
        for pin, bits in pins.items():
            table = self.drivers if pin in OUTPUT_PINS else self.loads
            for net in bits:
                table[net].append((instance, pin))

    def net_of(self, instance, pin):
        bits = self.cells[instance][1].get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{instance} pin {pin} is not connected to one net")
        return bits[0]

    def port_bits(self, name):
        high, low = self.widths[name]
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # Scan inputs and top ports reachable from a net through buffers, inverters and assigns
    def reach(self, net):
        found = []
        seen = set()
        pending = [(net, 0, 0)]
        while pending:
            current, buffers, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for other in self.aliases.get(current, ()):
                pending.append((other, buffers, inverters))
            if current in self.output_bits:
                found.append(("port", current, buffers, inverters))
            for instance, pin in self.loads.get(current, ()):
                cell = self.cells[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, buffers, inverters))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.net_of(instance, "Y"), buffers + 1, inverters))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.net_of(instance, "Y"), buffers, inverters + 1))
        return found

    # The top port behind a net and the inverters on the way, following buffers, inverters,
    # clock gates and assigns backwards
    def source_port(self, net, through_gates):
        seen = set()
        inverters = 0
        while net not in seen:
            seen.add(net)
            if self.ports.get(net.split("[")[0]) == "input":
                return net, inverters
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                for other in self.aliases.get(net, ()):
                    if other not in seen:
                        net = other
                        break
                else:
                    return None, inverters
                continue
            instance = drivers[0][0]
            cell = self.cells[instance][0]
            if BUFFER.match(cell):
                net = self.net_of(instance, "A")
            elif INVERTER.match(cell):
                net = self.net_of(instance, "A")
                inverters += 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.net_of(instance, "CLK")
            else:
                return None, inverters
        return None, inverters

    # The port name, with a mark when the path inverts
    def source_name(self, net, through_gates):
        port, inverters = self.source_port(net, through_gates)
        if port is None:
            return None
        return port if inverters % 2 == 0 else f"inverted {port}"


def trace(netlist, chains):
    netlist.output_bits = set(netlist.port_bits("scan_out"))
    results = []
    errors = []
    on_chain = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        buffers = 0
        inverters = 0
        status = None
        while status is None:
            ends = netlist.reach(net)
            place = f"after flop {len(flops)} ({flops[-1]})" if flops else "at scan_in"
            if not ends:
                status = f"cut {place}, net {net} reaches no scan input and no scan_out"
            elif len(ends) > 1:
                names = ", ".join(end[1] for end in ends[:4])
                status = f"forks {place}, net {net} reaches {len(ends)} ends ({names})"
            else:
                kind, target, path_buffers, path_inverters = ends[0]
                buffers += path_buffers
                inverters += path_inverters
                if kind == "port":
                    status = "ok" if target == f"scan_out[{chain}]" else f"ends on {target}"
                elif target in on_chain:
                    status = f"meets {target} again, already on chain {on_chain[target]}"
                else:
                    on_chain[target] = chain
                    flops.append(target)
                    net = netlist.net_of(target, "QN")
        if status != "ok":
            errors.append(f"chain {chain}: {status}")

        # Every stage of the chain must shift on one clock with the scan enable.
        clocks = {netlist.source_name(netlist.net_of(flop, "CLK"), True) for flop in flops}
        enables = {netlist.source_name(netlist.net_of(flop, "SE"), False) for flop in flops}
        clock_names = sorted(str(clock) for clock in clocks)
        if None in clocks or len(clocks) > 1:
            errors.append(f"chain {chain}: clocked by {', '.join(clock_names)}, not by one clock port")
        if enables and enables != {"scan_enable"}:
            enable_names = ", ".join(sorted(str(enable) for enable in enables))
            errors.append(f"chain {chain}: scan enables from {enable_names}, not from scan_enable alone")
        results.append({
            "chain": chain,
            "length": len(flops),
            "buffers": buffers,
            "inverters": inverters,
            # SDFH has only QN, so every flop inverts as well.
            "inverting": (len(flops) + inverters) % 2,
            "clock": ",".join(clock_names) or "-",
            "first": flops[0] if flops else "-",
            "last": flops[-1] if flops else "-",
            "status": status,
            "flops": flops,
        })

    # In shift a clock gate passes the clock only through its test enable.
    for name, (cell, _) in netlist.cells.items():
        if CLOCK_GATE.match(cell):
            enable = netlist.source_name(netlist.net_of(name, "SE"), False)
            if enable != "scan_enable":
                errors.append(f"clock gate {name}: SE from {enable}, not from scan_enable")

    scan_flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)]
    unchained = [name for name in scan_flops if name not in on_chain]
    if unchained:
        errors.append(f"{len(unchained)} of {len(scan_flops)} scan flops on no chain, first {unchained[0]}")
    return results, errors, len(scan_flops)


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("netlist")
    arguments.add_argument("--chains", type=int, default=8)
    arguments.add_argument("--report", help="readable table of the chains")
    arguments.add_argument("--table", help="chain, length and inversion a line, for the testbench")
    arguments.add_argument("--order", help="chain, place and flop a line, scan_in first")
    options = arguments.parse_args()

    try:
        netlist = Netlist(options.netlist)
        for port in ("scan_in", "scan_out"):
            if netlist.ports.get(port) != ("input" if port == "scan_in" else "output"):
                raise NetlistError(f"no {port} port")
            if len(netlist.port_bits(port)) != options.chains:
                raise NetlistError(f"{port} has {len(netlist.port_bits(port))} bits, {options.chains} chains expected")
        results, errors, scan_flops = trace(netlist, options.chains)
    except (OSError, NetlistError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    lines = [f"netlist {options.netlist}, top {netlist.top}, {len(netlist.cells)} cells, {scan_flops} scan flops",
             f"{'chain':<6} {'clock':<11} {'flops':>6} {'buffers':>8} {'inverters':>10}  {'inverting':<10} "
             f"{'trace':<6} first flop, last flop"]
    for result in results:
        state = "ok" if result["status"] == "ok" else "FAIL"
        lines.append(f"{result['chain']:<6} {result['clock']:<11} {result['length']:>6} {result['buffers']:>8} "
                     f"{result['inverters']:>10}  {'yes' if result['inverting'] else 'no':<10} {state:<6} "
                     f"{result['first']}, {result['last']}")
    lines.extend(errors)
    lines.append("SCAN TRACE FAIL" if errors else "SCAN TRACE PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    if errors:
        return 1
    if options.table:
        with open(options.table, "w") as handle:
            for result in results:
                handle.write(f"{result['chain']} {result['length']} {result['inverting']}\n")
    if options.order:
        with open(options.order, "w") as handle:
            for result in results:
                for place, flop in enumerate(result["flops"]):
                    handle.write(f"{result['chain']} {place} {flop}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
