#!/usr/bin/env python3
# ECO round budget from sign-off's frozen figures

import argparse
import json
import math
import sys

FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def say(text):
    print(f"check-eco-budget: {text}", flush=True)


def load(path):
    with open(path) as source:
        return json.load(source)


def frozen_cells(path):
    """Cell count of the frozen database, from its whole sign-off run."""
    value = load(path).get("figures", {}).get("placed_cells")
    if isinstance(value, bool) or not isinstance(value, int) or value <= 0:
        raise ValueError(f"{path}: placed_cells missing or not a positive whole number ({value!r})")
    return value


def round_figures(path):
    """The frozen check's figures of one round, counted against the frozen database."""
    check = load(path).get("checks", {}).get("frozen")
    if not isinstance(check, dict):
        raise ValueError(f"{path}: no frozen check in the report")
    figures = check.get("figures", {})
    values = {}
    for name in FIGURES:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0 or value != int(value):
            raise ValueError(f"{path}: frozen figure {name} missing or unparsed ({entry!r})")
        values[name] = int(value)
    return check.get("status", "?"), values


def check_level(level, start, rounds, percent):
    cells = frozen_cells(start)
    budget = math.floor(percent * cells / 100.0)
    say(f"{level}: {cells} frozen cells, {budget} changed cells a round ({percent:g}%)")
    passed = True
    previous = dict.fromkeys(FIGURES, 0)
    for number, path in enumerate(rounds, 1):
        status, values = round_figures(path)

        # Each round is compared with the same frozen start, so its own share is the growth since
        # the round before. A cell changed again in a later round counts in its first round only.
        delta = {name: max(0, values[name] - previous[name]) for name in FIGURES}
        changed = sum(delta.values())
        parts = ", ".join(f"{name.split('_')[1]} {delta[name]}" for name in FIGURES)
        verdict = "ok" if changed <= budget else "OVER"
        say(f"{level}: round {number} ({path}, frozen {status}): {parts}, {changed} of {budget}, {verdict}")
        passed &= changed <= budget
        previous = values
    return passed


def main():
    parser = argparse.ArgumentParser(description="Hold each ECO round's changed cells to a share of the frozen cells.")
    parser.add_argument("--percent", type=float, default=4.0)
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar="NAME START_REPORT ROUND_REPORT",
                        help="a level, the frozen database's report.json, then each round's in order")
    arguments = parser.parse_args()

    passed = True
    for entry in arguments.level:
        if len(entry) < 3:
            say(f"{entry[0]}: needs the frozen report and at least one round's, FAIL")
            passed = False
            continue
        level, start, *rounds = entry
        try:
            passed &= check_level(level, start, rounds, arguments.percent)
        except (OSError, ValueError) as error:
            say(f"{level}: cannot read the reports: {error}, FAIL")
            passed = False
    say("pass" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
