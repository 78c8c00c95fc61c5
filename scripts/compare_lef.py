#!/usr/bin/env python3
"""Compare the outline and the pins of two LEF abstracts of one macro."""
import argparse
import re
import sys


def read_lef(path):
    """Outline and, for each pin, its direction and its shapes by layer."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE in {macro.group(1)}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.S | re.M):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no PIN in {macro.group(1)}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF of the release whose outline must be kept")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        ref_name, ref_size, ref_pins = read_lef(args.reference)
        new_name, new_size, new_pins = read_lef(args.candidate)
    except (OSError, ValueError) as error:
        print(f"LEF COMPARE FAIL: {error}")
        return 1

    problems = []
    if ref_name != new_name:
        problems.append(f"macro {new_name}, reference {ref_name}")
    if ref_size != new_size:
        problems.append(f"size {new_size[0]} x {new_size[1]}, reference {ref_size[0]} x {ref_size[1]}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        problems.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        problems.append(f"pin {name} not in the reference")
    moved = [name for name in sorted(set(ref_pins) & set(new_pins)) if ref_pins[name] != new_pins[name]]
    for name in moved:
        problems.append(f"pin {name}: {new_pins[name]}, reference {ref_pins[name]}")

    shapes = sum(len(shapes) for _, shapes in new_pins.values())
    print(f"outline {new_size[0]} x {new_size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
    print(f"pins {len(new_pins)} with {shapes} shapes, reference {len(ref_pins)}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print("LEF COMPARE FAIL" if problems else "LEF COMPARE PASS, outline and every pin's layer and shapes equal")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
