#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
from pathlib import Path

from common import BLOCK, CannotRun, existing, run_check

FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's sign-off output folder")
parser.add_argument("--engine", required=True, help="the engine's sign-off output folder")
parser.add_argument("--sdc", nargs="+", default=["flow/constraints/pequin_ece.sdc"])
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="SS,FF")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--work", default="build/checks/flat_timing")
parser.add_argument("--verdict")
parser.add_argument("--name", default="flat_timing", help="the check's name in its verdict")
options = parser.parse_args()


def session_libraries(place, mode, corner):
    """The Liberty files of that level's own sign-off session, clock-gate repairs included."""
    script = existing(Path(place) / "timing" / mode / corner / "sta.tcl", f"sign-off timing session of {mode} at {corner}")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        raise CannotRun(f"{script} lists no Liberty files")
    return re.findall(r'"([^"]+)"', match[1])


def libraries(mode, corner):
    """Both levels' files, the engine's own timing view left out. Files of one name are read once."""
    chosen = {}
    for place in (options.top, options.engine):
        for path in session_libraries(place, mode, corner):
            name = Path(path).name
            if name.startswith(BLOCK) or name in chosen:
                continue
            chosen[name] = existing(path, "Liberty file")
    macros = [path for name, path in chosen.items() if name.startswith("fake")]
    return [path for path in chosen.values() if path not in macros] + macros


def session(mode, corner):
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{mode}_{corner}.log"
    environment = os.environ | {
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "FLAT_LIBS": " ".join(str(path) for path in libraries(mode, corner)),
        "FLAT_TOP_NETLIST": str(existing(Path(options.top) / "layout" / "final.v", "top netlist")),
        "FLAT_ENGINE_NETLIST": str(existing(Path(options.engine) / "layout" / "final.v", "engine netlist")),
        "FLAT_TOP_SPEF": str(existing(Path(options.top) / "parasitics" / f"{corner}.spef", "top parasitics")),
        "FLAT_ENGINE_SPEF": str(existing(Path(options.engine) / "parasitics" / f"{corner}.spef", "engine parasitics")),
        "FLAT_SDC": " ".join(str(existing(path, "constraints")) for path in options.sdc),
        "FLAT_PATHS": str(work / f"{mode}_{corner}_paths.txt"),
    }
    with log.open("w") as stream:
        done = subprocess.run(["sta", "-no_splash", "-exit", "checks/flat_timing.tcl"], env=environment,
                              stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if done.returncode or errors or "FLAT DONE" not in text:
        raise CannotRun(f"sta in {mode} at {corner} stopped: {errors[0] if errors else f'exit {done.returncode}'}; see {log}")

    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if set(figures) != set(FIGURES):
        raise CannotRun(f"{log} gives {sorted(figures)}")
    engines = re.search(r"^ENGINES (\d+)", text, re.M)
    if not engines or int(engines[1]) == 0:
        raise CannotRun(f"{log}: no {BLOCK} was linked")
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    if unannotated is None:
        raise CannotRun(f"{log}: no parasitic annotation report")
    worst = dict(re.findall(r"^WORST (max|min) (.*)$", text, re.M))
    return {
        "figures": {name: float(value) for name, value in figures.items()},
        "engines": int(engines[1]),
        "unannotated": int(unannotated[1]),
        "references": re.findall(r"^REFERENCE (.*)$", text, re.M),
        "worst": worst,
    }


def body():
    runs = [(mode, corner) for mode in options.modes.split(",") for corner in options.corners.split(",")]
    # One corner a session, because several loaded in one mix their clock latencies.
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 3))) as pool:
        results = dict(zip(runs, pool.map(lambda run: session(*run), runs)))

    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}  (ps)")
    for (mode, corner), result in results.items():
        values = result["figures"]
        print(f"{mode:<6} {corner:<6} {values['setup_wns_ps']:>10.1f} {values['setup_tns_ps']:>11.1f} "
              f"{values['hold_wns_ps']:>9.1f} {values['hold_tns_ps']:>10.1f}")
    for (mode, corner), result in results.items():
        print(f"{mode} {corner}: {result['engines']} engines linked, {result['unannotated']} drivers without parasitics, "
              f"{len(result['references'])} port references")
        for reference in result["references"]:
            clock, mean, pin = reference.split(maxsplit=2)
            print(f"  {clock}: mean register arrival {mean} ps, reference {pin}")
        for side, label in (("max", "setup"), ("min", "hold")):
            print(f"  worst {label}: {result['worst'].get(side, 'no path')}")

    setup = min(result["figures"]["setup_wns_ps"] for result in results.values())
    hold = min(result["figures"]["hold_wns_ps"] for result in results.values())
    print(f"FIGURE flat_setup_wns_ps {setup:.1f}")
    print(f"FIGURE flat_hold_wns_ps {hold:.1f}")
    missed = [f"{label} {mode} {corner} {result['figures'][f'{label}_wns_ps']:.1f} ps"
              for (mode, corner), result in results.items() for label in ("setup", "hold")
              if result["figures"][f"{label}_wns_ps"] < 0]
    scope = f"{len(runs)} sessions ({options.modes} at {options.corners})"
    if missed:
        return False, f"negative flat slack: {', '.join(missed)}; {scope}"
    return True, f"worst flat setup {setup:.1f} ps, hold {hold:.1f} ps, none negative; {scope}"


run_check(options.name, options.verdict, body)
