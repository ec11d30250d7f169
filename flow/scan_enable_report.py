#!/usr/bin/env python3
"""Prints the paths from scan_en that a sign-off run timed in shift mode.

Reads the run's own timing facts (OUT/timing/shift/CORNER/*.tsv): each
endpoint's worst path, with its start point. It judges nothing, since the
sign-off command judges the slack; it shows which endpoints start at
scan_en and the worst setup and hold slack among them. It stops with exit 2
when a corner has no facts or no endpoint that starts at scan_en.
"""
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, such as build/signoff/gf_engine")
parser.add_argument("--mode", default="shift")
parser.add_argument("--port", default="scan_en")
options = parser.parse_args()


def endpoints(folder):
    """{(side, role): [(slack ns, pin)]} of the endpoints whose worst path starts at the port."""
    found = {}
    files = sorted(folder.glob("*.tsv"))
    if not files:
        sys.exit(f"no timing facts in {folder}")
    for path in files:
        for line in path.read_text(errors="replace").splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: unparsed slack row: {line!r}")
            _, side, role, _, slack, pin, start = fields
            if start == options.port:
                found.setdefault((side, role), []).append((float(slack), pin))
    return found


for run in options.runs:
    corners = sorted((Path(run) / "timing" / options.mode).glob("*/"))
    if not corners:
        sys.exit(f"no {options.mode} mode timing in {run}")
    for corner in corners:
        found = endpoints(corner)
        if not found:
            sys.exit(f"{run} {options.mode} {corner.name}: no endpoint starts at {options.port}")
        for (side, role), ends in sorted(found.items()):
            slack, pin = min(ends)
            pins = {end.rsplit("/", 1)[-1] for _, end in ends}
            print(f"{Path(run).name} {options.mode} {corner.name} {role:<8} {len(ends):>6} endpoints from "
                  f"{options.port} (pins {', '.join(sorted(pins))}), worst {slack * 1000:+.1f} ps at {pin}")
