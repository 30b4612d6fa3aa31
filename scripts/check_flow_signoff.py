#!/usr/bin/env python3
# Routed timing of the flow against sign-off

import argparse
import hashlib
import json
import math
import os
import re
import sys

LEVELS = ("mre_lane", "mre_head", "mre_top")
FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
LINE = re.compile(r"^(setup|hold) (\w+) (SS|TT|FF) wns (\S+) tns (\S+) ps$")

# The flow's report prints slack to 0.01 ps, and sign-off to 0.001 ps.
ROUNDING = 0.005


class Unreadable(Exception):
    pass


def say(text):
    print(f"check-flow-signoff: {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{where}: cannot parse '{text}' as a number")
    return value


def signoff_figures(path, def_path, level, key=None):
    """{(check, mode, corner): slack in ps}, and the worst setup and hold in ps, of one report.json"""
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: cannot read ({error})")
    figures = report.get("figures")
    inputs = report.get("inputs")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise Unreadable(f"{path}: no figures or inputs section")

    # Sign-off must have judged the layout that the flow reports on.
    key = key or f"build/{level}/final.def"
    if key not in inputs:
        raise Unreadable(f"{path}: no record of {key} among its inputs")
    try:
        with open(def_path, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
    except OSError as error:
        raise Unreadable(f"{def_path}: cannot read ({error})")
    if digest != inputs[key]:
        raise Unreadable(f"{path}: sign-off read {key} {inputs[key][:12]}, and {def_path} is {digest[:12]}")

    found = {}
    for name, value in figures.items():
        match = FIGURE.match(name)
        if match:
            found[match.groups()] = 1000.0 * number(str(value), f"{path} {name}")
    if not found:
        raise Unreadable(f"{path}: no setup or hold slack of any mode and corner")
    worst = {}
    for check in ("setup", "hold"):
        name = f"{check}_slack_ns"
        if name not in figures:
            raise Unreadable(f"{path}: no {name}")
        worst[check] = 1000.0 * number(str(figures[name]), f"{path} {name}")
    return found, worst


def flow_figures(path):
    """{(check, mode, corner): worst slack in ps} of the flow's routed report"""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: cannot read ({error})")
    found = {}
    for number_of_line, line in enumerate(lines, 1):
        if not re.match(r"^(setup|hold) ", line):
            continue
        match = LINE.match(line)
        where = f"{path} line {number_of_line}"
        if not match:
            raise Unreadable(f"{where}: cannot parse '{line}'")
        check, mode, corner, wns, tns = match.groups()
        key = (check, mode, corner)
        if key in found:
            raise Unreadable(f"{where}: a second {check} figure of {mode} at {corner}")
        found[key] = number(wns, where)
        number(tns, where)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's routed slack with sign-off's.")
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--flow", default="build/{level}/route_timing.txt",
                        help="the flow's routed report of a level")
    parser.add_argument("--signoff", default="build/signoff/{level}/report.json",
                        help="sign-off's report of a level")
    parser.add_argument("--def", dest="layout", default="build/{level}/final.def",
                        help="the layout that both have read")
    parser.add_argument("--layout-of", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"),
                        help="the layout of one level, instead of --def")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference allowed (ps)")
    parser.add_argument("--output", help="also write the table here")
    arguments = parser.parse_args()

    rows = []
    misses = []
    header = f"{'level':9} {'mode':6} {'corner':6} {'check':6} {'flow':>10} {'sign-off':>10} {'flow-so':>8}"
    say(f"setup and hold WNS in ps, tolerance {arguments.tolerance:.1f} ps")
    print(header)
    for level in arguments.levels:
        flow_path = arguments.flow.format(level=level)
        signoff_path = arguments.signoff.format(level=level)
        try:
            layouts = dict(arguments.layout_of)
            if level in layouts:
                signoff, worst = signoff_figures(signoff_path, layouts[level], level, os.path.normpath(layouts[level]))
            else:
                signoff, worst = signoff_figures(signoff_path, arguments.layout.format(level=level), level)
            flow = flow_figures(flow_path)
        except Unreadable as error:
            say(f"{level}: {error}, MISS")
            misses.append(level)
            continue
        for key in sorted(set(signoff) | set(flow), key=lambda key: (key[1], "STF".index(key[2][0]), key[0])):
            check, mode, corner = key
            label = f"{level:9} {mode:6} {corner:6} {check:6}"
            if key not in flow:
                row = f"{label} {'missing':>10} {signoff[key]:10.2f} {'':>8}  MISS (not in {flow_path})"
                misses.append(key)
            elif key not in signoff:
                row = f"{label} {flow[key]:10.2f} {'missing':>10} {'':>8}  MISS (not in {signoff_path})"
                misses.append(key)
            else:
                difference = flow[key] - signoff[key]
                verdict = "ok"
                if abs(difference) > arguments.tolerance + ROUNDING:
                    verdict = "MISS"
                    misses.append(key)
                row = f"{label} {flow[key]:10.2f} {signoff[key]:10.2f} {difference:8.2f}  {verdict}"
            print(row, flush=True)
            rows.append(row)

        # Sign-off's level figures are the worst over its modes and corners.
        for check in ("setup", "hold"):
            values = [value for key, value in flow.items() if key[0] == check]
            label = f"{level:9} {'worst':6} {'':6} {check:6}"
            if not values:
                row = f"{label} {'missing':>10} {worst[check]:10.2f} {'':>8}  MISS"
                misses.append((level, check))
            else:
                difference = min(values) - worst[check]
                verdict = "ok" if abs(difference) <= arguments.tolerance + ROUNDING else "MISS"
                if verdict == "MISS":
                    misses.append((level, check))
                row = f"{label} {min(values):10.2f} {worst[check]:10.2f} {difference:8.2f}  {verdict}"
            print(row, flush=True)
            rows.append(row)

    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as target:
            target.write("\n".join([header] + rows) + "\n")
    if misses:
        say(f"{len(misses)} misses")
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
