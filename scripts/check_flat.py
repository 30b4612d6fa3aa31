#!/usr/bin/env python3
# Flat timing check through the hierarchy

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

LIMITS = "scripts/targets/flat_timing.limits"
LIMIT_KEYS = ("setup_slack_ps", "hold_slack_ps", "insertion_ps", "skew_ps")
FOLDERS = {level: f"build/signoff/{level}" for level in ("mre_top", "mre_head", "mre_lane")}
CORNERS = ("SS", "FF")
NUMBER = r"(-?\d+(?:\.\d+)?)"
PATTERNS = {
    "corner": r"corner (SS|FF)",
    "netlist": r"netlist \S+ \S+",
    "parasitics": r"parasitics \S+ \S+",
    "unannotated": r"unannotated (\d+) of \d+",
    "reference": rf"reference (?:top|all) \S+ late {NUMBER}",
    "setup_wns_ps": rf"setup_wns_ps {NUMBER} from (\S+) to (\S+)",
    "setup_failing": r"setup_failing (\d+)",
    "setup_level": rf"setup_level \S+ {NUMBER} from \S+ to \S+",
    "hold_wns_ps": rf"hold_wns_ps {NUMBER} from (\S+) to (\S+)",
    "hold_failing": r"hold_failing (\d+)",
    "hold_level": rf"hold_level \S+ {NUMBER} from \S+ to \S+",
    "clock_pins": r"clock_pins (\d+) unreached (\d+)",
    "arrival": rf"arrival \S+ pins \d+ min {NUMBER} mean {NUMBER} max {NUMBER}",
    "insertion_max_ps": rf"insertion_max_ps {NUMBER} at (\S+)",
    "insertion_min_ps": rf"insertion_min_ps {NUMBER} at (\S+)",
    "skew_ps": rf"skew_ps {NUMBER}",
    "end": r"end",
}
REQUIRED = ("corner", "unannotated", "setup_wns_ps", "setup_failing", "hold_wns_ps", "hold_failing",
            "clock_pins", "insertion_max_ps", "insertion_min_ps", "skew_ps", "end")


def say(text):
    print(f"check-flat: {text}", flush=True)


def read_pairs(path, what):
    """Key and value of every line that is not blank or a comment."""
    pairs = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: expected a {what} and one value")
            pairs[words[0]] = words[1]
    return pairs


def read_limits(path):
    pairs = read_pairs(path, "limit")
    unknown = sorted(set(pairs) - set(LIMIT_KEYS))
    missing = [key for key in LIMIT_KEYS if key not in pairs]
    if unknown or missing:
        raise ValueError(f"{path}: unknown limits {unknown}, missing limits {missing}")
    return {key: float(value) for key, value in pairs.items()}


def missing_inputs(folders):
    """Every file that the run needs and lacks, and every level whose sign-off run is unfinished."""
    problems = []
    for level, folder in folders.items():
        inputs = [f"{folder}/layout/final.v"] + [f"{folder}/parasitics/{corner}.spef" for corner in CORNERS]
        absent = [path for path in inputs if not os.path.isfile(path)]
        problems += [f"missing input {path}" for path in absent]
        report = f"{folder}/report.json"
        if absent:
            continue
        if not os.path.isfile(report):
            problems.append(f"missing input {report}, so the sign-off run of {level} has not finished")
        elif os.path.getmtime(report) < max(os.path.getmtime(path) for path in inputs):
            problems.append(f"{report} is older than the netlist or parasitics of {level}")
    return problems


def run_corner(corner, folders, work, reference, paths_from=()):
    result = f"{work}/{corner}.txt"
    log = f"{work}/{corner}.log"
    if os.path.exists(result):
        os.remove(result)
    command = shlex.split(os.environ["FLAT_STA"]) + ["scripts/flat_timing.tcl"]
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_RESULT=result, FLAT_REFERENCE=reference,
                       FLAT_TOP=folders["mre_top"], FLAT_HEAD=folders["mre_head"], FLAT_LANE=folders["mre_lane"],
                       FLAT_PATHS_FROM=" ".join(paths_from), FLAT_PATHS=f"{work}/{corner}_paths.txt")
    limit = int(os.environ.get("CHECK_TIMEOUT", "1800"))
    say(f"{corner}: timing the flat design, log {log}")
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None, f"{corner}: timed out after {limit} s"
    say(f"{corner}: finished in {time.time() - start:.0f} s with status {status}")
    if status != 0 or not os.path.isfile(result):
        with open(log) as output:
            tail = output.readlines()[-8:]
        for line in tail:
            print("    " + line.rstrip())
        return None, f"{corner}: the timing run crashed (status {status}), see {log}"
    return result, None


def parse(path):
    """The groups of every line by its key; a line that fits no pattern is an error."""
    figures = {}
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            key = line.split(" ", 1)[0]
            match = re.fullmatch(PATTERNS.get(key, "(?!)"), line)
            if not match:
                raise ValueError(f"{path}: cannot parse '{line}'")
            figures.setdefault(key, []).append(match.groups())
    absent = [key for key in REQUIRED if key not in figures]
    if absent:
        raise ValueError(f"{path}: no line for {', '.join(absent)}")
    repeated = [key for key in REQUIRED if len(figures[key]) > 1]
    if repeated:
        raise ValueError(f"{path}: more than one line for {', '.join(repeated)}")
    return {key: values[0] for key, values in figures.items() if key in REQUIRED}


def judge(corner, figures, limits):
    """One line per figure, and the misses."""
    misses = []

    def verdict(name, value, passed, limit_text, where=""):
        state = "ok" if passed else "MISS"
        say(f"{corner}: {name} {value:.3f} ps ({limit_text}){where}, {state}")
        if not passed:
            misses.append(f"{corner}: {name} {value:.3f} ps ({limit_text})")

    if figures["corner"][0] != corner:
        misses.append(f"{corner}: the result is of corner {figures['corner'][0]}")
    unannotated = int(figures["unannotated"][0])
    if unannotated:
        misses.append(f"{corner}: {unannotated} drivers without parasitics")
    pins, unreached = (int(value) for value in figures["clock_pins"])
    if unreached or not pins:
        misses.append(f"{corner}: core_clk reaches {pins} register clock pins and misses {unreached}")

    checks = ["hold"] if corner == "FF" else ["setup", "hold"]
    for check in checks:
        slack, start, end = figures[f"{check}_wns_ps"]
        failing = int(figures[f"{check}_failing"][0])
        verdict(f"{check} slack", float(slack), float(slack) >= limits[f"{check}_slack_ps"],
                f"at least {limits[f'{check}_slack_ps']:g}", f" from {start} to {end}, {failing} endpoints failing")
    if corner == "SS":
        insertion, latest = figures["insertion_max_ps"]
        earliest_value, earliest = figures["insertion_min_ps"]
        skew = float(figures["skew_ps"][0])
        verdict("core_clk insertion", float(insertion), float(insertion) <= limits["insertion_ps"],
                f"at most {limits['insertion_ps']:g}", f" at {latest}")
        say(f"{corner}: core_clk earliest arrival {float(earliest_value):.1f} ps at {earliest}")
        verdict("core_clk skew", skew, skew <= limits["skew_ps"], f"at most {limits['skew_ps']:g}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", default=LIMITS)
    parser.add_argument("--folders", help="file of 'level folder' lines, instead of build/signoff")
    parser.add_argument("--work", default="build/checks/flat")
    parser.add_argument("--reference", default="top", choices=("top", "all"))
    parser.add_argument("--paths-from", nargs="+", default=(), metavar="PORT",
                        help="also write the worst paths from these ports, stage by stage")
    parser.add_argument("--expect-miss", nargs="+", metavar="WORD",
                        help="bad-input case: pass only if the check fails with these words in its misses")
    arguments = parser.parse_args()

    problems = []
    try:
        limits = read_limits(arguments.limits)
        say("limits " + ", ".join(f"{key} {value:g}" for key, value in limits.items()) + f" from {arguments.limits}")
        folders = dict(FOLDERS)
        if arguments.folders:
            named = read_pairs(arguments.folders, "level")
            unknown = sorted(set(named) - set(FOLDERS))
            if unknown:
                raise ValueError(f"{arguments.folders}: unknown levels {unknown}")
            folders.update(named)
    except (OSError, ValueError) as error:
        problems.append(f"cannot read the limits or folders: {error}")
    if not problems:
        problems += missing_inputs(folders)
    if not problems and not os.environ.get("FLAT_STA"):
        problems.append("no static timing command in FLAT_STA")
    if not problems and not os.environ.get("FLOW_HOME"):
        problems.append("FLOW_HOME is not set")

    if not problems:
        os.makedirs(arguments.work, exist_ok=True)
        for corner in CORNERS:
            result, problem = run_corner(corner, folders, arguments.work, arguments.reference, arguments.paths_from)
            if problem:
                problems.append(problem)
                continue
            try:
                problems += judge(corner, parse(result), limits)
            except ValueError as error:
                problems.append(str(error))

    for problem in problems:
        say(f"MISS {problem}")
    if arguments.expect_miss:
        expected = all(any(word in problem for problem in problems) for word in arguments.expect_miss)
        if problems and expected:
            say(f"rejected as expected ({', '.join(arguments.expect_miss)})")
            sys.exit(0)
        say(f"NOT rejected for {', '.join(arguments.expect_miss)}, FAIL")
        sys.exit(1)
    say("pass" if not problems else "FAIL")
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
