#!/usr/bin/env python3
# Hand-off parasitics and manifest

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def say(text):
    print(f"handoff: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as source:
        report = json.load(source)
    for key in ("verdict", "inputs"):
        if key not in report:
            raise SystemExit(f"handoff: {path} has no '{key}'")
    return report


def judged(report, design):
    """Name the input of the sign-off report whose checksum equals the file's, if any."""
    wanted = digest(design)
    suffix = os.path.splitext(design)[1]
    for name, checksum in report["inputs"].items():
        if name.endswith(suffix) and checksum == wanted:
            return name
    return None


def note(sources, level, name, origin):
    with open(sources, "a") as listing:
        listing.write(f"{level} {name} {origin}\n")


def parasitics(options):
    # Copy sign-off's SPEF files only where its run judged this DEF.
    report = read_report(options.signoff)
    if report is None:
        say(f"{options.level}: no sign-off report in {options.signoff}, so no sign-off SPEF")
        note(options.sources, options.level, "SPEF", f"none: no report.json in {options.signoff}")
        return 0
    if judged(report, options.definition) is None:
        say(f"{options.level}: sign-off run {options.signoff} judged another DEF, so no sign-off SPEF")
        note(options.sources, options.level, "SPEF",
             f"none: sign-off run {options.signoff} judged another DEF than {options.definition}")
        return 0
    missing = []
    for corner in CORNERS:
        source = os.path.join(options.signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(source):
            missing.append(source)
            continue
        target = f"{options.level}_{corner}.spef"
        shutil.copyfile(source, os.path.join(options.output, target))
        note(options.sources, options.level, target, f"copied from {source}")
        say(f"{options.level}: {target} from {source}")
    for path in missing:
        say(f"{options.level}: missing {path}")
    return 1 if missing else 0


def expected(level):
    names = [f"{level}.{kind}" for kind in ("odb", "def", "gds", "lef", "v")]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def outline(lef):
    # Size and pins by edge and layer, read from the abstract
    with open(lef) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"handoff: {lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    edges = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                left, bottom, right, top = (float(value) for value in words[1:5])
                if left <= 0.0:
                    edge = "west"
                elif right >= width:
                    edge = "east"
                elif bottom <= 0.0:
                    edge = "south"
                elif top >= height:
                    edge = "north"
                else:
                    edge = "inside"
                edges.setdefault(edge, {}).setdefault(layer, 0)
                edges[edge][layer] += 1
                break
    return width, height, edges


def working_tree():
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if commit.returncode:
        raise SystemExit("handoff: cannot read the working tree's commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]
    return commit.stdout.strip(), changed


def write(options):
    home = options.home
    origins = {}
    with open(options.sources) as listing:
        for line in listing:
            level, name, origin = line.rstrip("\n").split(" ", 2)
            origins[(level, name)] = origin

    commit, changed = working_tree()
    titles = {"975": "core_clk 975 ps, ID version 1", "940": "core_clk 940 ps, ID version 1",
              "940p": "core_clk 940 ps with source LAG pruning, ID version 2",
              "940b": "core_clk 940 ps base-layer revision with source LAG pruning, spare cells and version ties, "
                      "ID version 2"}
    lines = [f"Kuantan-MRE hand-off, revision {options.revision} ({titles.get(options.revision, 'unknown revision')})", ""]
    lines.append(f"Working tree: commit {commit}"
                 + (f", with uncommitted changes to {', '.join(changed)}" if changed else ", no uncommitted changes"))
    lines.append(f"Written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
    status = len(lines)
    unsigned = []
    missing = []
    unrecorded = []

    for level in options.level:
        folder = os.path.join(home, level)
        lines += ["", level, "-" * len(level)]
        signoff = os.path.join(options.signoff, level)
        report = read_report(signoff)
        definition = os.path.join(folder, f"{level}.def")
        match = None
        if report is None:
            lines.append(f"Sign-off: no report.json in {signoff}")
        else:
            match = judged(report, definition) if os.path.isfile(definition) else None
            lines.append(f"Sign-off: {signoff}, SIGNOFF {report['verdict']}"
                         + (f", on this DEF ({match})" if match else ", on another DEF, so not of this revision"))
        if match is None or report["verdict"] != "PASS":
            unsigned.append(level)
        if report is not None and match and level == "mre_top":
            # The top's run must have read the partitions' views that this hand-off carries.
            views = [os.path.join(home, partition, name) for partition in options.level if partition != level
                     for name in [f"{partition}.lef"] + [f"{partition}_{corner}.lib" for corner in CORNERS]]
            views = [path for path in views if os.path.isfile(path)]
            other = [os.path.basename(path) for path in views if judged(report, path) is None]
            if other:
                lines.append(f"  the run read other views than {', '.join(other)}")
                unsigned.append(level)
            else:
                lines.append(f"  the run read the {len(views)} partition views of this hand-off")
        if os.path.isfile(os.path.join(folder, f"{level}.lef")):
            width, height, edges = outline(os.path.join(folder, f"{level}.lef"))
            lines.append(f"Outline: {width:.3f} x {height:.3f} um")
            for edge in ("west", "south", "east", "north", "inside"):
                if edge in edges:
                    layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(edges[edge].items()))
                    lines.append(f"  {edge} edge: {layers}")

        names = expected(level)
        spef = [f"{level}_{corner}.spef" for corner in CORNERS]
        if all(os.path.isfile(os.path.join(folder, name)) for name in spef):
            names += spef
        else:
            reason = origins.get((level, "SPEF"), "no SPEF copied")
            lines.append(f"SPEF: {reason}")
            names += [name for name in spef if os.path.isfile(os.path.join(folder, name))]
        lines.append("")
        lines.append(f"  {'File':<22} {'Bytes':>11}  {'SHA-256':<16}  Made by")
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                missing.append(path)
                lines.append(f"  {name:<22} {'missing':>11}")
                continue
            origin = origins.get((level, name))
            if origin is None:
                unrecorded.append(path)
                origin = "not recorded"
            lines.append(f"  {name:<22} {os.path.getsize(path):>11}  {digest(path)[:16]}  {origin}")

    summary = "Signed off: every level" if not unsigned else \
        f"Not signed off in this revision: {', '.join(unsigned)} (see each level)"
    lines.insert(status, summary)
    lines.append("")
    if missing:
        lines.append(f"Missing: {len(missing)} files")
    if unrecorded:
        lines.append(f"Of unrecorded origin: {len(unrecorded)} files")
    manifest = os.path.join(home, "MANIFEST.txt")
    with open(manifest, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for path in missing:
        say(f"missing {path}")
    for path in unrecorded:
        say(f"no recorded origin for {path}")
    if missing or unrecorded:
        say(f"FAIL: {len(missing)} files missing and {len(unrecorded)} of unrecorded origin, see {manifest}")
        return 1
    say(f"{manifest} written")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("parasitics")
    copy.add_argument("--level", required=True)
    copy.add_argument("--def", dest="definition", required=True)
    copy.add_argument("--signoff", required=True)
    copy.add_argument("--output", required=True)
    copy.add_argument("--sources", required=True)
    listing = commands.add_parser("write")
    listing.add_argument("--revision", required=True)
    listing.add_argument("--home", required=True)
    listing.add_argument("--sources", required=True)
    listing.add_argument("--signoff", required=True)
    listing.add_argument("--level", action="append", required=True)
    options = parser.parse_args()
    return parasitics(options) if options.command == "parasitics" else write(options)


if __name__ == "__main__":
    sys.exit(main())
