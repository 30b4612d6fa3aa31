#!/usr/bin/env python3
# Utilization and SLVT share of the placed levels

import re
import sys

SLVT_MAX = 28.0
TARGETS = "flow/mre_top/floorplan.targets"
LEVELS = ("mre_lane", "mre_head", "mre_top")


def band(level):
    """Utilization band in percent: the partitions' targets +-3, the top's from its floorplan targets."""
    if level == "mre_lane":
        return 45.0, 51.0
    if level == "mre_head":
        return 51.0, 57.0
    text = open(TARGETS).read()
    match = re.search(r"^utilization\s*\{\s*min\s+([\d.]+)\s+max\s+([\d.]+)\s*\}", text, re.M)
    if not match:
        raise ValueError(f"no utilization line in {TARGETS}")
    return float(match.group(1)), float(match.group(2))


def figure(text, pattern, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"{path}: no line matching '{pattern}'")
    return match.groups()


def check(level, path, routed):
    text = open(path).read()
    reported_level, = figure(text, r"^level (\w+),", path)
    if reported_level != level:
        raise ValueError(f"{path} is the report of {reported_level}, not {level}")
    utilization, = figure(text, r"^utilization ([\d.]+)%", path)
    cells, = figure(text, r"^cells (\d+) ", path)
    slvt_cells, = figure(text, r"^flavour SL\s+(\d+) cells", path)
    share, = figure(text, r"^SLVT share ([\d.]+)%", path)
    utilization, cells, slvt_cells, share = float(utilization), int(cells), int(slvt_cells), float(share)
    counted = 100.0 * slvt_cells / cells if cells else 100.0
    low, high = band(level)

    misses = []
    if abs(counted - share) > 0.1:
        misses.append(f"SLVT share {share}% disagrees with {slvt_cells} of {cells} cells")
    if max(counted, share) > SLVT_MAX:
        misses.append(f"SLVT {max(counted, share):.1f}% above {SLVT_MAX:.0f}%")
    # A routed round carries the clock tree and the repairs, so only the placed level keeps its band.
    if not routed and not low <= utilization <= high:
        misses.append(f"utilization {utilization}% outside {low:.0f}% to {high:.0f}%")
    verdict = "ok" if not misses else "MISS: " + ", ".join(misses)
    print(f"check-vt: {level}: utilization {utilization}% "
          f"({'routed, not held to the band of' if routed else 'band'} {low:.0f}% to {high:.0f}%), "
          f"SLVT {slvt_cells} of {cells} cells {counted:.1f}% (at most {SLVT_MAX:.0f}%), {verdict}")
    return not misses


def main():
    arguments = sys.argv[1:]
    routed = "--routed" in arguments
    arguments = [argument for argument in arguments if argument != "--routed"]
    pairs = [argument.split("=", 1) for argument in arguments] or \
            [(level, f"build/{level}/place_report.txt") for level in LEVELS]
    passed = True
    for level, path in pairs:
        try:
            passed &= check(level, path, routed)
        except (OSError, ValueError) as error:
            print(f"check-vt: {level}: cannot read the report: {error}, MISS")
            passed = False
    print(f"check-vt: {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
