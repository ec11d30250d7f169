#!/usr/bin/env python3
import argparse
import re

from common import CannotRun, run_check, signoff_report

# The drops of the two levels add, because the engine's supply pins sit on
# the top's grid. The requirement's 3% per rail is shared as 2% for the top
# and 1% for the engine, and each level's run holds its own share.
LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^([-+\d.eE]+) % \(at most ([\d.eE+-]+)\)")

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's sign-off output folder")
parser.add_argument("--engine", required=True, help="the engine's sign-off output folder")
parser.add_argument("--verdict")
options = parser.parse_args()


def drops(place):
    """{rail: (drop in percent, its own limit, where)} from the run's ir check."""
    report = signoff_report(place)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"the run in {place} did not run the ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        if item.get("status") == "error":
            raise CannotRun(f"{place}: ir {item['name']} could not run: {item.get('text')}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{place}: unread ir item {item['name']}: {item.get('text')!r}")
        found[rail] = (float(match[1]), float(match[2]), item["text"])
    if not found:
        raise CannotRun(f"{place}: the ir check ({check.get('status')}) gives no drop per rail")
    return found


def body():
    top = drops(options.top)
    engine = drops(options.engine)
    if set(top) != set(engine):
        raise CannotRun(f"the levels name different rails: top {sorted(top)}, engine {sorted(engine)}")

    print(f"{'rail':<6} {'top %':>8} {'engine %':>9} {'sum %':>8} {'limit %':>8}")
    sums = {}
    for rail in sorted(top):
        sums[rail] = top[rail][0] + engine[rail][0]
        print(f"{rail:<6} {top[rail][0]:>8.3f} {engine[rail][0]:>9.3f} {sums[rail]:>8.3f} {LIMIT_PCT:>8.1f}")
    for rail in sorted(top):
        print(f"  top {rail}: {top[rail][2]}")
        print(f"  engine {rail}: {engine[rail][2]}")
    worst = max(sums, key=sums.get)
    print(f"FIGURE ir_drop_sum_pct {sums[worst]:.3f}")

    text = "summed static drop " + ", ".join(f"{rail} {sums[rail]:.3f}%" for rail in sorted(sums))
    text += f" (at most {LIMIT_PCT:g}% per rail; top plus engine)"
    return all(value <= LIMIT_PCT for value in sums.values()), text


run_check("ir_sum", options.verdict, body)
