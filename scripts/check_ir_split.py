#!/usr/bin/env python3
# IR-drop split through the hierarchy

import csv
import json
import math
import os
import re
import sys

LEVELS = ("mre_lane", "mre_head", "mre_top")
RAILS = ("VDD", "VSS")

# Shares of the static IR-drop limit, from the Kuantan-MRE specification, section Power and IR drop
SHARE = {"mre_lane": 1.0, "mre_head": 1.0, "mre_top": 2.0}
LIMIT = 3.0

PARTITIONS = {
    "u_head": "mre_head",
    "u_lane0": "mre_lane",
    "u_lane1": "mre_lane",
    "u_lane2": "mre_lane",
    "u_lane3": "mre_lane",
}
PARTITION_NAME = re.compile(r"^u_(head|lane)\d*$")

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ITEM = re.compile(r"^([-+\d.eE]+) % \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at (\S+) "
                  r"\(([-+\d.eE]+), ([-+\d.eE]+)\)$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-+\d.eE]+)\s*V\s*$", re.M)

# The report rounds its percentage to five digits and the CSV holds whole microvolts, so
# the two are taken to agree within 0.001 percentage points (7 uV at 0.7 V).
AGREEMENT = 0.001

# Float rounding can put a drop of exactly the limit a hair above it.
ROUNDING = 1e-9


class Unreadable(Exception):
    pass


def say(text):
    print(f"check-ir-split: {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{where}: cannot parse '{text}' as a number")
    return value


def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    except ValueError as error:
        raise Unreadable(f"cannot parse {path} ({error})")

    if not isinstance(report, dict) or report.get("top") != level:
        top = report.get("top") if isinstance(report, dict) else None
        raise Unreadable(f"{path} is the report of {top}, not {level}")

    # Refuse a report that a newer run is about to replace.
    marker = os.path.join(folder, ".signoff")
    if os.path.exists(marker) and os.path.getmtime(marker) > os.path.getmtime(path):
        raise Unreadable(f"a run started in {folder} after its report.json was written")

    section = (report.get("checks") or {}).get("ir")
    if not isinstance(section, dict):
        raise Unreadable(f"{path} has no ir section")

    items = {}
    for item in section.get("items") or []:
        if not isinstance(item, dict):
            raise Unreadable(f"{path}: cannot parse the ir item {item!r}")
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        match = ITEM.match(text)
        if not match:
            raise Unreadable(f"{path}: cannot parse the {name} item '{text}'")
        percent, limit, _, instance, _, _ = match.groups()
        items[name[5:]] = {
            "percent": number(percent, path),
            "limit": number(limit, path),
            "instance": instance,
        }
    for rail in RAILS:
        if rail not in items:
            raise Unreadable(f"{path}: the ir section has no drop/{rail} item")
    inputs = report.get("inputs")
    return items, inputs if isinstance(inputs, dict) else {}


def read_supply(folder):
    path = os.path.join(folder, "ir", "VDD.log")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    match = SUPPLY.search(text)
    if not match:
        raise Unreadable(f"{path} has no 'Supply voltage' line")
    volts = number(match.group(1), path)
    if volts <= 0:
        raise Unreadable(f"{path} gives a supply of {volts} V")
    return volts, path


def read_voltages(folder, rail, supply, wanted):
    """Worst drop in percent of the supply, and the worst drop at each wanted instance."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    worst = None
    at = {}
    strays = set()
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != HEADER:
                raise Unreadable(f"{path}: header {header} is not {HEADER}")
            for row in rows:
                where = f"{path} line {rows.line_num}"
                if len(row) != len(HEADER) or not row[0]:
                    raise Unreadable(f"{where}: cannot parse {','.join(row)!r}")
                if row[1] != rail:
                    raise Unreadable(f"{where}: terminal {row[1]} on the {rail} rail")
                number(row[3], where)
                number(row[4], where)
                volts = number(row[5], where)
                drop = 100.0 * ((supply - volts) if rail == "VDD" else volts) / supply
                instance = row[0]
                if worst is None or drop > worst[0]:
                    worst = (drop, instance)
                if instance in wanted:
                    at[instance] = max(drop, at.get(instance, drop))
                elif PARTITION_NAME.match(instance):
                    strays.add(instance)
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    except csv.Error as error:
        raise Unreadable(f"cannot parse {path} ({error})")
    if worst is None:
        raise Unreadable(f"{path} has no rows")
    return worst, at, strays


def check_level(level, folder, levels, supplies, inputs):
    passed = True
    try:
        items, inputs[level] = read_report(folder, level)
        supply, source = read_supply(folder)
        supplies[level] = supply
        say(f"{level}: {folder}, supply {supply:g} V from the 'Supply voltage' line of {source}")
        for rail in RAILS:
            item = items[rail]
            wanted = set(PARTITIONS) if level == "mre_top" else set()
            wanted.add(item["instance"])
            (worst, instance), at, strays = read_voltages(folder, rail, supply, wanted)

            misses = []
            if abs(worst - item["percent"]) > AGREEMENT:
                misses.append(f"CSV worst {worst:.4f} % disagrees with the report's {item['percent']} %")
            elif abs(at.get(item["instance"], -1.0) - worst) > AGREEMENT:
                misses.append(f"the report's worst instance {item['instance']} is not the CSV's worst")
            if worst > SHARE[level] + ROUNDING:
                misses.append(f"over its {SHARE[level]:.1f} % share")
            if strays:
                misses.append(f"partition rows not known to this check: {', '.join(sorted(strays))}")
            verdict = "ok" if not misses else "MISS (" + "; ".join(misses) + ")"
            print(f"  {level:<8}  {rail:<4}  {worst:7.4f}  {SHARE[level]:7.1f}  {instance:<30}  "
                  f"{item['percent']:>8g}  {item['limit']:>7g}  {verdict}", flush=True)
            passed &= not misses
            levels[(level, rail)] = {"worst": worst, "at": at}
    except Unreadable as error:
        say(f"{level}: {error}, MISS")
        passed = False
    return passed


def layout(inputs, module):
    """Checksum of the module's GDS among a report's inputs: its final.gds, or an ECO round's."""
    found = [digest for name, digest in inputs.items()
             if f"/{module}/" in f"/{name}" and name.endswith(".gds") and "/mre_top/" not in f"/{name}"]
    return found[0] if len(found) == 1 else None


def check_layouts(inputs):
    passed = True
    for module in sorted(set(PARTITIONS.values())):
        if "mre_top" not in inputs or module not in inputs:
            say(f"{module}: no report to compare layouts with, MISS")
            passed = False
            continue
        placed = layout(inputs["mre_top"], module)
        signed = layout(inputs[module], module)
        if placed is None or signed is None or placed != signed:
            say(f"{module}: the top placed GDS {placed}, its own run read {signed}, MISS")
            passed = False
        else:
            say(f"{module}: the top and its own run read the same GDS ({placed[:12]})")
    return passed


def check_sums(levels):
    """Top's drop at each partition instance plus that partition's own worst drop."""
    passed = True
    print(f"  {'rail':<4}  {'instance':<8}  {'top %':>7}  {'partition %':>11}  {'sum %':>7}  {'limit %':>7}  verdict",
          flush=True)
    for rail in RAILS:
        top = levels.get(("mre_top", rail))
        for instance, module in PARTITIONS.items():
            own = levels.get((module, rail))
            top_drop = top["at"].get(instance) if top else None
            own_drop = own["worst"] if own else None
            if top_drop is None or own_drop is None:
                if top is None:
                    missing = "no top figure"
                elif top_drop is None:
                    missing = f"no row for {instance} in the top's {rail} voltages"
                else:
                    missing = f"no {module} figure"
                top_text = "-" if top_drop is None else f"{top_drop:.4f}"
                own_text = "-" if own_drop is None else f"{own_drop:.4f}"
                print(f"  {rail:<4}  {instance:<8}  {top_text:>7}  {own_text:>11}  {'-':>7}  {LIMIT:7.1f}  "
                      f"MISS ({missing})", flush=True)
                passed = False
                continue
            total = top_drop + own_drop
            verdict = "ok" if total <= LIMIT + ROUNDING else "MISS"
            print(f"  {rail:<4}  {instance:<8}  {top_drop:7.4f}  {own_drop:11.4f}  {total:7.4f}  {LIMIT:7.1f}  "
                  f"{verdict}", flush=True)
            passed &= verdict == "ok"
    return passed


def main():
    folders = {level: os.path.join("build", "signoff", level) for level in LEVELS}
    for argument in sys.argv[1:]:
        level, _, folder = argument.partition("=")
        if level not in folders or not folder:
            print(f"usage: {sys.argv[0]} [LEVEL=FOLDER ...], LEVEL one of {', '.join(LEVELS)}")
            sys.exit(2)
        folders[level] = folder

    passed = True
    levels = {}
    supplies = {}
    inputs = {}

    # Check each level against its own share
    say("each level's worst drop against its share, the top's worst taken anywhere in the top")
    print(f"  {'level':<8}  {'rail':<4}  {'worst %':>7}  {'share %':>7}  {'at':<30}  {'report %':>8}  "
          f"{'at most':>7}  verdict", flush=True)
    for level in LEVELS:
        passed &= check_level(level, folders[level], levels, supplies, inputs)

    if len(set(supplies.values())) > 1:
        listed = ", ".join(f"{level} {volts:g} V" for level, volts in supplies.items())
        say(f"the levels were solved at different supplies ({listed}), MISS")
        passed = False

    # Match each partition's layout with the one placed in the top
    say("each partition's own run against the layout the top placed")
    passed &= check_layouts(inputs)

    # Add the drops through the hierarchy
    say(f"top's drop at each partition plus the partition's worst, at most {LIMIT:.1f} %")
    passed &= check_sums(levels)

    say("pass" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
