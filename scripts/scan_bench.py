#!/usr/bin/env python3
# Scan shift bench setup

import argparse
import glob
import json
import os
import re
import sys

from kit_flavours import kit_files as find_kit_files, wrappers


def fail(message):
    print(f"scan_bench: error: {message}", file=sys.stderr)
    sys.exit(2)


def report_lengths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lengths = {}
    for index, count in re.findall(r"^chain scan_in\[(\d+)\] to scan_out\[\d+\]: (\d+) flops", text, re.M):
        lengths[int(index)] = int(count)
    summary = re.search(r"^scan chains of this level (\d+),", text, re.M)
    if not summary or not lengths:
        fail(f"no scan chain section in {path}")
    if sorted(lengths) != list(range(int(summary.group(1)))):
        fail(f"{path} lists chains {sorted(lengths)}, expected {summary.group(1)}")
    return lengths


def header_ports(text):
    """Ports of the first module in a netlist or an RTL model with ANSI ports."""
    body = text[text.find("module"):]
    ports = []
    for direction, width, name in re.findall(
            r"^\s*(input|output)\s+(?:logic\s+|wire\s+)?(\[[^\]]+\])?\s*(\w+)\s*[;,]?\s*$", body, re.M):
        ports.append((direction, width or "", name))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="tracer output of the netlist")
    parser.add_argument("--kit", required=True, help="the kit's cell model folder")
    parser.add_argument("--models", required=True, help="the project's macro models, for their ports")
    parser.add_argument("--partitions", nargs="*", default=[], help="placed netlists of the partitions")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lengths = report_lengths(args.report)
    trace = json.load(open(args.chains))
    netlist = open(args.netlist).read()

    # the kit's models, read where they lie, and the other flavours mapped onto them
    kit_files = find_kit_files(args.kit)
    text, used = wrappers([args.netlist], kit_files)
    open(os.path.join(args.out, "flavours.v"), "w").write(text)

    # empty stubs for the macros and the partitions
    stubs = ["// Empty stubs for the scan shift bench, written by scripts/scan_bench.py", ""]
    sources = {os.path.splitext(os.path.basename(path))[0]: path
               for path in glob.glob(os.path.join(args.models, "fakeram*.sv"))}
    for path in args.partitions:
        sources[os.path.basename(os.path.dirname(path))] = path
    instantiated = set(re.findall(r"^\s*(fakeram\w+|mre_\w+)\s+\\?\S+\s*\(", netlist, re.M))
    for module in sorted(instantiated):
        if module not in sources:
            fail(f"no port list for {module}")
        module_ports = header_ports(open(sources[module]).read())
        if not module_ports:
            fail(f"no ports parsed for {module} from {sources[module]}")
        stubs.append(f"module {module} (")
        stubs.append(",\n".join(f"  {direction} wire {width} {name}" for direction, width, name in module_ports))
        stubs.append(");")
        stubs.append("endmodule")
        stubs.append("")
    open(os.path.join(args.out, "stubs.v"), "w").write("\n".join(stubs))

    # device under test with every input tied for shift mode
    top_ports = trace["ports"]
    chains = top_ports["scan_in"][1] + 1
    own = [entry for entry in trace["chains"] if "partition" not in entry]
    checked = len(lengths)
    inverters = [entry["inverters"] for entry in trace["chains"]][:checked]
    connections = []
    for name, (direction, msb, lsb) in top_ports.items():
        if name in ("core_clk", "axi_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            connections.append(f".{name}('1)")
        else:
            connections.append(f".{name}('0)")
    dut = [
        "// Device under test and chain table, written by scripts/scan_bench.py",
        f"localparam int CHAINS = {chains};",
        f"localparam int CHECKED = {checked};",
        f"localparam int LENGTH [CHECKED] = '{{{', '.join(str(lengths[index]) for index in range(checked))}}};",
        f"localparam bit INVERT [CHECKED] = '{{{', '.join(str((lengths[index] + inverters[index]) % 2) for index in range(checked))}}};",
        f"localparam string LEVEL = \"{args.level}\";",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        f"{trace['module']} dut ({', '.join(connections)});",
    ]
    open(os.path.join(args.out, "scan_dut.svh"), "w").write("\n".join(dut) + "\n")
    # netlist against report
    problems = 0
    if len(own) != checked:
        print(f"check-scan: {args.level}: the report lists {checked} chains, the netlist has {len(own)} of its own")
        problems += 1
    for entry in own[:checked]:
        if entry["flops"] != lengths[entry["chain"]] or entry["status"] != "ok":
            print(f"check-scan: {args.level} chain {entry['chain']}: the netlist traces {entry['flops']} flops "
                  f"({entry['status']}), the report lists {lengths[entry['chain']]}")
            problems += 1

    files = kit_files + [os.path.join(args.out, "flavours.v"), os.path.join(args.out, "stubs.v"), args.netlist,
                         args.bench]
    open(os.path.join(args.out, "files.f"), "w").write("\n".join(files) + "\n")
    print(f"scan_bench: {args.level}: {checked} chains from {args.report}, "
          f"{used} cell types, {len(instantiated)} stubbed modules")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
