#!/usr/bin/env python3
"""Picture of a routed level with marked cells."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def say(text):
    print(f"mark_image: {text}", flush=True)


def placements(path, patterns):
    """Placed components of the DEF whose names match a pattern, in database units."""
    found = []
    units = None
    inside = False
    with open(path) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    found.append((name, int(match.group(3)), int(match.group(4))))
    if units is None:
        say(f"{path} has no UNITS line")
        sys.exit(1)
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--mark", nargs="*", default=[], help="instance name patterns")
    parser.add_argument("--size", type=float, default=1.5, help="marker square in um")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, marked = placements(args.def_path, args.mark)
    if args.mark and not marked:
        say(f"no instance of {args.def_path} matches {args.mark}")
        sys.exit(1)
    say(f"{len(marked)} instances marked")

    # Add the markers to the top cell on a layer of their own, above the layout's layers.
    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    marker = layout.layer(db.LayerInfo(999, 0, "marked"))
    half = int(args.size * layout.dbu ** -1 / 2)
    scale = 1.0 / (units * layout.dbu)
    for name, x, y in marked:
        centre_x, centre_y = int(x * scale), int(y * scale)
        top.shapes(marker).insert(db.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))

    # Show the routing layers faintly, and the markers solid red.
    shown = {20: 0x305070, 30: 0x407040, 40: 0x504080, 50: 0x706030}
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer == 999:
            properties.fill_color = 0xff2020
            properties.frame_color = 0xff2020
            properties.dither_pattern = 0
        elif properties.source_layer in shown and properties.source_datatype == 0:
            properties.fill_color = shown[properties.source_layer]
            properties.frame_color = shown[properties.source_layer]
            properties.dither_pattern = 0
        else:
            properties.visible = False
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(args.width * box.height() / max(box.width(), 1))
    view.save_image(args.out, args.width, height)
    say(f"written {args.out}")


if __name__ == "__main__":
    main()
