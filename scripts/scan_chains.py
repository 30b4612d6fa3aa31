#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s*|[^()\s]+\s*|\{[^}]*\}\s*)?)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def fail(message):
    print(f"scan_chains: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        fail(f"no module in {path}")

    # ports of the top module
    header_end = text.find(";", module.end())
    body = text[header_end + 1:]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)

    # instances, skipping declarations
    instances = {}
    for cell, name, pins in CELL.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name.strip()] = (cell, connections)
    if not instances:
        fail(f"no instances parsed in {path}")
    return module.group(1), ports, instances


def kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith("SDFH") or base.startswith("SDFL"):
        return "scan"
    if base.startswith("DFF") or base.startswith("DHL") or base.startswith("DLL"):
        return "flop"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    module, ports, instances = read_netlist(args.netlist)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{module} has no scan_in or scan_out port")
    chains = ports["scan_in"][1] + 1

    # driver of every net
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and "_ASAP7_75t_" in cell:
                driver[net] = (name, pin)

    # partition scan pins, most significant bit first in each concatenation
    partition_pins = {}
    for name, (cell, pins) in instances.items():
        if "_ASAP7_75t_" in cell or "scan_in" not in pins:
            continue
        for pin in ("scan_in", "scan_out"):
            bits = [bit.strip() for bit in pins[pin].strip("{} ").split(",")]
            for position, net in enumerate(bits):
                partition_pins[(name, pin, len(bits) - 1 - position)] = net
                if pin == "scan_out":
                    driver[net] = (name, f"scan_out[{len(bits) - 1 - position}]")
    partition_order = sorted({name for name, _, _ in partition_pins},
                             key=lambda name: (name != "u_head", name))

    problems = []

    def walk_back(net):
        """Follow buffers and inverters back to a scan flop or an input port."""
        inversions = 0
        hops = 0
        while True:
            if re.fullmatch(r"scan_in\[(\d+)\]", net):
                return ("port", int(net[8:-1]), inversions)
            if net not in driver:
                return ("undriven", net, inversions)
            name, pin = driver[net]
            cell, pins = instances[name]
            role = kind(cell)
            if role == "scan" and pin == "QN":
                return ("flop", name, inversions)
            if pin.startswith("scan_out["):
                return ("partition", (name, int(pin[9:-1])), inversions)
            if role == "buffer":
                net = pins.get("A", "")
            elif role == "inverter":
                net = pins.get("A", "")
                inversions += 1
            else:
                return ("cell", f"{name} ({cell})", inversions)
            hops += 1
            if hops > 1000:
                return ("loop", net, inversions)

    def clock_root(net):
        hops = 0
        while net in driver and hops < 100:
            name, pin = driver[net]
            cell, pins = instances[name]
            if kind(cell) in ("buffer", "inverter"):
                net = pins.get("A", "")
            elif kind(cell) == "gate":
                net = pins.get("CLK", "")
            else:
                return f"{name}/{pin}"
            hops += 1
        return net

    # chain bits that lead into the partitions, in the order of the package
    through = {}
    bit = chains
    for name in reversed(partition_order):
        width = sum(1 for key in partition_pins if key[0] == name and key[1] == "scan_in")
        for position in reversed(range(width)):
            bit -= 1
            through[bit] = (name, position)

    # chains from each scan output back to its scan input
    visited = {}
    result = []
    for index in range(chains):
        if index in through:
            name, position = through[index]
            what, where, inversions = walk_back(f"scan_out[{index}]")
            status = "ok"
            if what != "partition" or where != (name, position):
                status = f"scan_out[{index}] is driven from {what} {where}, not {name}/scan_out[{position}]"
            else:
                what, where, more = walk_back(partition_pins[(name, "scan_in", position)])
                inversions += more
                if what != "port" or where != index:
                    status = f"{name}/scan_in[{position}] is driven from {what} {where}, not scan_in[{index}]"
            result.append({"chain": index, "partition": name, "bit": position, "flops": 0,
                           "inverters": inversions, "invert": inversions % 2, "clocks": [],
                           "status": status, "order": []})
            if status != "ok":
                problems.append(f"chain {index}: {status}")
            if not args.quiet:
                print(f"scan_chains: {module} chain {index}: leads into {name} chain {position}, "
                      f"{inversions} inverters, {status}")
            continue
        flops = []
        inverters = 0
        status = "ok"
        found = walk_back(f"scan_out[{index}]")
        clocks = set()
        while True:
            what, where, inversions = found
            inverters += inversions
            if what == "flop":
                if where in visited:
                    status = f"flop {where} already on chain {visited[where]}"
                    break
                visited[where] = index
                flops.append(where)
                cell, pins = instances[where]
                clocks.add(clock_root(pins.get("CLK", "")))
                found = walk_back(pins.get("SI", ""))
                continue
            if what == "port":
                if where != index:
                    status = f"starts at scan_in[{where}]"
                break
            status = f"link from {what} {where}"
            break
        flops.reverse()
        entry = {
            "chain": index,
            "flops": len(flops),
            "inverters": inverters,
            "invert": (len(flops) + inverters) % 2,
            "clocks": sorted(clocks),
            "status": status,
            "first": flops[0] if flops else "",
            "last": flops[-1] if flops else "",
            "order": flops,
        }
        result.append(entry)
        if status != "ok":
            problems.append(f"chain {index}: {status}")
        if not args.quiet:
            print(f"scan_chains: {module} chain {index}: {len(flops)} flops, "
                  f"{inverters} inverters, clock {','.join(sorted(clocks)) or 'none'}, {status}")

    # every scan flop on exactly one chain
    scan_flops = [name for name, (cell, _) in instances.items() if kind(cell) == "scan"]
    missing = [name for name in scan_flops if name not in visited]
    plain = sorted(name for name, (cell, _) in instances.items() if kind(cell) == "flop")
    partitions = sorted(name for name, (cell, pins) in instances.items()
                        if kind(cell) == "other" and "scan_in" in " ".join(pins))
    print(f"scan_chains: {module}: {len(scan_flops)} scan flops, {len(visited)} on chains, "
          f"{len(plain)} non-scan flops, {len(partitions)} partitions")
    for name in plain:
        print(f"scan_chains: {module}: non-scan flop {name}")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"module": module, "chains": result, "ports": ports,
                       "non_scan": plain, "problems": problems}, handle, indent=1)

    for problem in problems:
        print(f"scan_chains: {module}: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
