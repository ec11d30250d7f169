#!/usr/bin/env python3
import argparse

from common import BLOCK, Census, CannotRun, core_box, kit_library, run_check

# The requirement states the starting utilization as a whole percent, 52%, and
# the outline is then fixed. Any figure that rounds to 52 meets it. Above
# 52.5% the outline no longer holds the logic at the stated figure, and below
# 51.5% the block is larger than the figure asks.
TARGET_PCT = 52.0
LOW_PCT = 51.5
LIMIT_PCT = 52.5

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", default="build/pequin_ece/synth.v")
parser.add_argument("--engine-netlist", default="build/gf_engine/synth.v")
parser.add_argument("--top-layout", required=True, help="the top's DEF, or its sign-off output folder")
parser.add_argument("--engine-layout", required=True, help="the engine's DEF, or its sign-off output folder")
parser.add_argument("--verdict")
options = parser.parse_args()


def layout(place):
    return place + "/layout/final.def" if not place.endswith(".def") else place


def core(place):
    left, bottom, right, top = core_box(layout(place))
    return right - left, top - bottom


def body():
    library = kit_library()
    top = Census(options.top_netlist, "pequin_ece", library)
    engine = Census(options.engine_netlist, BLOCK, library)
    copies = len(top.blocks)
    if copies == 0:
        raise CannotRun(f"{options.top_netlist} places no {BLOCK}")
    if engine.blocks:
        raise CannotRun(f"{options.engine_netlist} places a {BLOCK} inside itself")

    top_width, top_height = core(options.top_layout)
    engine_width, engine_height = core(options.engine_layout)
    top_core = top_width * top_height
    engine_core = engine_width * engine_height

    rows = [
        ("top level's own cells", len(top.cells), top.cell_area()),
        (f"engine cells, {copies} x {len(engine.cells)}", copies * len(engine.cells), copies * engine.cell_area()),
        (f"top macros ({len(top.macros)})", len(top.macros), top.macro_area()),
        (f"engine macros, {copies} x {len(engine.macros)}", copies * len(engine.macros), copies * engine.macro_area()),
    ]
    total = sum(area for _, _, area in rows)
    block_pct = 100 * total / top_core
    engine_total = engine.cell_area() + engine.macro_area()
    engine_pct = 100 * engine_total / engine_core

    print(f"{'item':<28} {'count':>8} {'area (um2)':>12}")
    for name, count, area in rows:
        print(f"{name:<28} {count:>8} {area:>12.1f}")
    print(f"{'total':<28} {'':>8} {total:>12.1f}")
    print(f"top core {top_width:.3f} x {top_height:.3f} um = {top_core:.1f} um2")
    print(f"FIGURE block_utilization_pct {block_pct:.2f}")
    print(f"engine: {engine.cell_area():.1f} um2 of cells and {engine.macro_area():.1f} um2 of macros "
          f"in a core of {engine_width:.3f} x {engine_height:.3f} um = {engine_core:.1f} um2")
    print(f"FIGURE engine_utilization_pct {engine_pct:.2f}")

    text = (f"{block_pct:.2f}% of the top's core at synthesis against the starting {TARGET_PCT:g}% "
            f"(passes from {LOW_PCT:g}% to under {LIMIT_PCT:g}%); engine alone {engine_pct:.2f}%")
    return LOW_PCT <= block_pct < LIMIT_PCT, text


run_check("utilization", options.verdict, body)
