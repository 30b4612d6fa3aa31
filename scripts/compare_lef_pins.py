#!/usr/bin/env python3
"""Compare the macro size and the pins of one macro in two LEF files.

A revision that is a drop-in for a released one keeps the released abstract's outline and pins:
every pin's name, direction, use and shapes (layer and rectangle) must be equal. The check prints
each difference and exits 1 on any, and on a file or macro that it cannot read.
"""

import argparse
import sys


def read_macro(path, macro):
    """Return (size, pins) of MACRO in the LEF file PATH; pins maps a name to its fields."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    size = None
    pins = {}
    inside = False
    pin = None
    port = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if pin is None:
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ValueError(f"{path} line {number}: pin {pin} stands twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
            continue
        if words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "PORT":
            port = True
        elif words[0] == "END" and port:
            port = False
        elif words[0] == "LAYER" and port:
            layer = words[1]
        elif words[0] == "RECT" and port:
            if layer is None:
                raise ValueError(f"{path} line {number}: a RECT of pin {pin} before any LAYER")
            values = [word for word in words[1:] if word != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise ValueError(f"{path} line {number}: cannot read the RECT of pin {pin}")
            pins[pin]["shapes"].append((layer, tuple(f"{float(value):.4f}" for value in values)))
    if not inside:
        raise ValueError(f"{path}: no MACRO {macro}")
    if pin is not None:
        raise ValueError(f"{path}: pin {pin} of {macro} has no END")
    if size is None:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--new", required=True, help="the abstract that must keep its pins")
    arguments = parser.parse_args()
    try:
        released_size, released = read_macro(arguments.released, arguments.macro)
        new_size, new = read_macro(arguments.new, arguments.macro)
    except ValueError as error:
        print(f"compare-lef-pins: {error}, FAIL")
        return 1
    differences = []
    if released_size != new_size:
        differences.append(f"size {new_size[0]} x {new_size[1]}, released {released_size[0]} x {released_size[1]}")
    for name in sorted(set(released) - set(new)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new) - set(released)):
        differences.append(f"pin {name} not in the released abstract")
    for name in sorted(set(released) & set(new)):
        for field in ("direction", "use", "shapes"):
            if released[name][field] != new[name][field]:
                differences.append(f"pin {name}: {field} {new[name][field]}, released {released[name][field]}")
    for line in differences[:20]:
        print(f"compare-lef-pins: {line}")
    if len(differences) > 20:
        print(f"compare-lef-pins: and {len(differences) - 20} more differences")
    shapes = sum(len(pin["shapes"]) for pin in new.values())
    if differences:
        print(f"compare-lef-pins: {arguments.macro}: {len(differences)} differences, FAIL")
        return 1
    print(f"compare-lef-pins: {arguments.macro}: size {new_size[0]} x {new_size[1]} and {len(new)} pins with "
          f"{shapes} shapes equal to {arguments.released}, pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
