#!/usr/bin/env python3
"""Global-route crossings of vertical cuts through a strip."""

import argparse
import collections
import sys


def say(text):
    print(f"route_crossings: {text}", flush=True)


def read_guides(path):
    """Yield (net, x0, y0, x1, y1, layer) in um from a route guide file."""
    net = None
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words or words == ["("]:
                continue
            if words == [")"]:
                net = None
            elif len(words) == 1:
                net = words[0]
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) / 1000.0 for value in words[:4])
                yield net, x0, y0, x1, y1, words[4]
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="route.guide of a global route")
    parser.add_argument("--strip", nargs=2, type=float, required=True, metavar=("Y0", "Y1"))
    parser.add_argument("--cuts", nargs="+", type=float, required=True, metavar="X")
    parser.add_argument("--name", default="strip")
    args = parser.parse_args()

    # Count each net once per layer where a horizontal guide of it crosses the cut in the strip.
    crossing = {cut: collections.defaultdict(set) for cut in args.cuts}
    guides = 0
    try:
        for net, x0, y0, x1, y1, layer in read_guides(args.guides):
            guides += 1
            if y1 <= args.strip[0] or y0 >= args.strip[1] or x1 - x0 <= y1 - y0:
                continue
            for cut in args.cuts:
                if x0 < cut < x1:
                    crossing[cut][layer].add(net)
    except (OSError, ValueError) as error:
        say(f"ERROR: {error}")
        return 2
    if not guides:
        say(f"ERROR: no guides in {args.guides}")
        return 2

    say(f"{guides} guides read from {args.guides}")
    for cut in args.cuts:
        layers = crossing[cut]
        nets = set().union(*layers.values()) if layers else set()
        per_layer = ", ".join(f"{layer} {len(layers[layer])}" for layer in sorted(layers))
        print(f"{args.name} x={cut:.1f} um, y {args.strip[0]:.2f} to {args.strip[1]:.2f} um: "
              f"{len(nets)} nets ({per_layer or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
