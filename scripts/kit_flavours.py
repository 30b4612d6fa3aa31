#!/usr/bin/env python3
# Vt flavour wrappers

import argparse
import glob
import os
import re
import sys


def kit_files(kit):
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    files.append(os.path.join(kit, "empty.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 2 or missing:
        sys.exit(f"kit_flavours: missing kit models in {kit}")
    return files


def kit_ports(files):
    """Port names and directions of every kit cell model."""
    ports = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, order, body = match.groups()
            names = [port.strip() for port in (order or "").split(",") if port.strip()]
            directions = {}
            for direction, listed in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in listed.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port, directions.get(port, "input")) for port in names]
    return ports


def wrappers(netlists, files):
    """Text of one wrapper module for every cell that the kit has only in the regular flavour."""
    ports = kit_ports(files)
    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M))
    lines = ["// Flavour wrappers onto the kit's regular cell models, written by scripts/kit_flavours.py", ""]
    for cell in sorted(used):
        if cell in ports:
            continue
        regular = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if regular not in ports:
            sys.exit(f"kit_flavours: no kit model for {cell} or {regular}")
        names = ports[regular]
        lines.append(f"module {cell} ({', '.join(name for name, _ in names)});")
        for name, direction in names:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name, _ in names)
        lines.append(f"  {regular} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", help="also write a file list: the kit's models and the wrappers")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    files = kit_files(args.kit)
    text, count = wrappers(args.netlists, files)
    open(args.out, "w").write(text)
    if args.files:
        open(args.files, "w").write("\n".join(files + [args.out]) + "\n")
    print(f"kit_flavours: {count} cell types in {len(args.netlists)} netlists, wrappers in {args.out}")


if __name__ == "__main__":
    main()
