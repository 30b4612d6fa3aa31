#!/usr/bin/env python3
# Broken scan links for the scan check's own test

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="tracer output of the netlist")
    parser.add_argument("case", help="one line of the case file: swap A I B J, or cut A I")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = {entry["chain"]: entry for entry in json.load(open(args.chains))["chains"]}
    words = args.case.split()

    def flop(chain, position):
        order = chains[int(chain)]["order"]
        if int(position) >= len(order):
            sys.exit(f"scan_mutate: chain {chain} has {len(order)} flops, no position {position}")
        return order[int(position)]

    def si_span(name):
        start = text.find(f" {name} ")
        if start < 0:
            sys.exit(f"scan_mutate: no instance {name}")
        match = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
        return match.start(1), match.end(1), match.group(1)

    # rewrite the scan inputs from the end of the file backwards, so spans stay valid
    edits = []
    if words[0] == "swap" and len(words) == 5:
        first = si_span(flop(words[1], words[2]))
        second = si_span(flop(words[3], words[4]))
        edits = [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
    elif words[0] == "cut" and len(words) == 3:
        span = si_span(flop(words[1], words[2]))
        edits = [(span[0], span[1], "1'b0")]
    else:
        sys.exit(f"scan_mutate: cannot read case '{args.case}'")
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(args.out, "w").write(text)
    print(f"scan_mutate: {args.case}: wrote {args.out}")


if __name__ == "__main__":
    main()
