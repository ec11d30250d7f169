#!/usr/bin/env python3
"""Named one-line faults against one bench of the top.

Each fault is a copy of the RTL with one line changed. The bench is built
once on the RTL as it stands, where every run must pass, and once per fault,
where some run must fail or hang. The bench, its runs and the RTL files come
from the top's sign-off configuration and design description; the clock gate
and the memories use the models that the other own checks use.
"""
import argparse
import json
import os
import shutil
import subprocess
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CannotRun, existing, run_check

parser = argparse.ArgumentParser()
parser.add_argument("--faults", default="tests/cases/bench_faults.toml")
parser.add_argument("--config", default="signoff/pequin_ece.toml")
parser.add_argument("--clock-gate", default="checks/icg_model.v")
parser.add_argument("--work", default="build/checks/bench_faults")
parser.add_argument("--jobs", type=int, default=3, help="builds side by side, each with four compile threads")
parser.add_argument("--verdict")
options = parser.parse_args()

RUN_SECONDS = 120
SEED = 1


def read_toml(path, what):
    try:
        return tomllib.loads(existing(path, what).read_text())
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")


def bench_setup(bench_top):
    config = read_toml(options.config, "sign-off configuration")
    design_path = existing(config.get("design", ""), "design description")
    design = json.loads(design_path.read_text())
    benches = [bench for bench in config.get("extra_bench", []) if bench.get("top") == bench_top]
    if design["bench"]["top"] == bench_top:
        benches.append(design["bench"])
    if len(benches) != 1:
        raise CannotRun(f"{options.config} and {design_path} name {len(benches)} benches with top {bench_top}")
    bench = benches[0]
    if not bench.get("plusargs"):
        raise CannotRun(f"bench {bench_top} has no runs")
    models = [existing(model, "macro model") for macro in config.get("macro", []) for model in macro.get("model", [])]
    rtl = [existing(path, "RTL file") for path in design["files"]]
    tb = [existing(path, "bench file") for path in bench["files"]]
    period = design["clocks"][0]["period_ns"]
    return rtl, models, tb, bench["plusargs"], period


def apply_fault(fault, rtl, folder):
    """Copies the RTL into folder with the fault's one line changed; returns the copies."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in rtl:
        copy = folder / path.name
        shutil.copyfile(path, copy)
        copies.append(copy)
    if fault is None:
        return copies
    target = Path(fault["file"])
    if target not in rtl:
        raise CannotRun(f"fault {fault['name']}: {target} is not a file of the design")
    lines = (folder / target.name).read_text().split("\n")
    number = fault["line"]
    if not 1 <= number <= len(lines) or lines[number - 1].count(fault["old"]) != 1:
        raise CannotRun(f"fault {fault['name']}: line {number} of {target} does not hold '{fault['old']}' once")
    lines[number - 1] = lines[number - 1].replace(fault["old"], fault["new"])
    (folder / target.name).write_text("\n".join(lines))
    return copies


def judge(log, returncode):
    """A run passes when it exits cleanly and its last bench line is BENCH PASS, with no BENCH FAIL."""
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode or "BENCH FAIL" in log or "%Error" in log or not lines:
        return False
    return lines[-1].strip() == "BENCH PASS"


def variant(name, fault, rtl, models, tb, plusargs, period, top, work):
    """Builds one variant and runs every run; returns {run: 'pass' | 'fail' | 'hang'}."""
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    sources = apply_fault(fault, rtl, folder / "rtl")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", "4", "--Mdir", str(folder / "obj"), "--top-module", top, "-o", "bench",
               str(options.clock_gate), *map(str, models), *map(str, sources), *map(str, tb)]
    built = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    (folder / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    binary = folder / "obj" / "bench"
    if built.returncode or not binary.exists():
        raise CannotRun(f"{name}: verilator exit {built.returncode}; see {folder / 'build.log'}")
    results = {}
    for entry in plusargs:
        run = entry.replace("+", "").replace(" ", ",")
        arguments = [str(binary), f"+verilator+seed+{SEED}", *entry.split(), f"+period_ns={period}"]
        try:
            ran = subprocess.run(arguments, capture_output=True, text=True, timeout=RUN_SECONDS)
            log, verdict = ran.stdout + ran.stderr, ("pass" if judge(ran.stdout + ran.stderr, ran.returncode) else "fail")
        except subprocess.TimeoutExpired as expired:
            log, verdict = str(expired.stdout or ""), "hang"
        (folder / f"run.{run}.log").write_text(" ".join(arguments) + "\n" + log)
        results[run] = verdict
    return results


def body():
    listing = read_toml(options.faults, "fault list")
    top = listing.get("bench")
    faults = listing.get("fault", [])
    if not top or not faults:
        raise CannotRun(f"{options.faults} names no bench or no fault")
    for fault in faults:
        missing = [key for key in ("name", "file", "line", "old", "new") if key not in fault]
        if missing:
            raise CannotRun(f"{options.faults}: a fault lacks {', '.join(missing)}")
    rtl, models, tb, plusargs, period = bench_setup(top)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"bench {top}: {len(plusargs)} runs at {period} ns, {len(faults)} faults")

    variants = [("as_written", None)] + [(fault["name"], fault) for fault in faults]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {name: pool.submit(variant, name, fault, rtl, models, tb, plusargs, period, top, work)
                   for name, fault in variants}
        results = {name: future.result() for name, future in futures.items()}

    clean = results["as_written"]
    print(f"{'variant':<28} " + " ".join(f"{run:<24}" for run in clean))
    for name, _ in variants:
        print(f"{name:<28} " + " ".join(f"{results[name][run]:<24}" for run in clean))
    broken = [run for run, verdict in clean.items() if verdict != "pass"]
    if broken:
        raise CannotRun(f"the bench fails on the RTL as written ({', '.join(broken)}), so no fault can be judged")
    unseen = [name for name, fault in variants if fault and all(verdict == "pass" for verdict in results[name].values())]
    caught = len(faults) - len(unseen)
    print(f"FIGURE bench_faults_caught {caught}")
    if unseen:
        return False, f"{len(unseen)} of {len(faults)} faults pass every run of {top}: {', '.join(unseen)}"
    return True, f"all {len(faults)} faults fail a run of {top}, which passes on the RTL as written"


run_check("bench_faults", options.verdict, body)
