#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
from pathlib import Path

from common import CannotRun, existing, run_check

CONTROL_NAME = re.compile(r"(valid|ready|pready|pslverr|tlast)$")

parser = argparse.ArgumentParser()
parser.add_argument("--spec", default="doc/interface.rst", help="gives each reset's minimum length")
parser.add_argument("--clock-gate", default="checks/icg_model.v")
parser.add_argument("--work", default="build/checks/reset_sim")
parser.add_argument("--verdict")
options = parser.parse_args()


def reset_lengths(path):
    """Minimum lengths from the specification's table of resets, in cycles of each clock."""
    text = existing(path, "specification").read_text()
    core = re.search(r"\* - rst_n\s*\n\s*- (\d+) cycles? of ``clk``(?: \(and at least (\d+) cycles? of ``apb_pclk``\))?", text)
    apb = re.search(r"\* - apb_presetn\s*\n\s*- (\d+) cycles? of ``apb_pclk``", text)
    if not core or not apb:
        raise CannotRun(f"{path} gives no minimum length for rst_n and apb_presetn in its table of resets")
    return int(core[1]), int(core[2] or 0), int(apb[1])


# ENGINE RTL
# Icarus 13 does not elaborate the engine's index into its held words by a
# signal ("not allowed in a constant expression"). Yosys reads the engine's
# own files and writes them back as processes and operators, with no
# optimization, and Icarus simulates that. Clock gates and macros stay
# instances of the models that the rest of the simulation uses.
ENGINE_FILES = [Path("rtl/gf_engine.sv"), Path("rtl/bank_ram.sv")]


def translate_engine(work):
    output = work / "gf_engine_translated.v"
    output.unlink(missing_ok=True)
    files = [str(existing(path, "engine RTL")) for path in ENGINE_FILES]
    files += ["rtl/clock_gate.sv", "rtl/models/fakeregfile_128x64.v", options.clock_gate]
    script = "; ".join([
        "read_slang --top gf_engine --ignore-assertions --blackboxed-module clock_gate "
        "--blackboxed-module fakeregfile_128x64 " + " ".join(files),
        "hierarchy -top gf_engine",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ])
    translated = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
    (work / "translate.log").write_text(translated.stdout + translated.stderr)
    if translated.returncode or not output.exists():
        raise CannotRun(f"yosys could not translate the engine (exit {translated.returncode}); see {work / 'translate.log'}")
    print("gf_engine simulated as Yosys's translation of its RTL (read_slang, proc)")
    return output


def top_outputs(path):
    header = existing(path, "top RTL").read_text().split(");", 1)[0]
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.M)


def body():
    core_cycles, core_apb_cycles, apb_cycles = reset_lengths(options.spec)
    print(f"rst_n held {core_cycles} cycles of clk and at least {core_apb_cycles} of apb_pclk, "
          f"apb_presetn {apb_cycles} cycles of apb_pclk")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = [path for path in sorted(Path("rtl").glob("*.sv")) if path not in ENGINE_FILES]
    sources += sorted(Path("rtl/models").glob("*.v"))
    if not sources:
        raise CannotRun("no RTL under rtl/")
    sources.append(translate_engine(work))
    image = work / "reset_sim.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "reset_sim_tb", "-o", str(image),
               "-P", f"reset_sim_tb.CORE_RESET_CYCLES={core_cycles}",
               "-P", f"reset_sim_tb.CORE_RESET_APB_CYCLES={core_apb_cycles}",
               "-P", f"reset_sim_tb.APB_RESET_CYCLES={apb_cycles}",
               "checks/reset_sim_tb.sv", str(existing(options.clock_gate, "clock gate model")), *map(str, sources)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)

    # Icarus makes an always_comb with a constant part select sensitive to the
    # whole vector. That costs events, not values, so it is listed and allowed.
    partial = sorted(set(re.findall(r"^(\S+:\d+): sorry: constant selects in always_\* processes", compiled.stderr, re.M)))
    if partial:
        print(f"icarus: partial support (whole-vector sensitivity) at {', '.join(partial)}")
    problems = [line for line in compiled.stderr.splitlines()
                if line.strip() and "sorry: constant selects in always_* processes" not in line]
    if compiled.returncode or not image.exists() or problems:
        raise CannotRun("iverilog: " + ("; ".join(problems[:5]) or f"exit {compiled.returncode}"))

    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    log = simulated.stdout + simulated.stderr
    (work / "simulation.log").write_text(log)
    if simulated.returncode or "DONE" not in log:
        raise CannotRun(f"vvp stopped (exit {simulated.returncode}); see {work / 'simulation.log'}")
    for line in log.splitlines():
        if line.startswith("RELEASE"):
            name, time = line.split()[1:3]
            print(f"{name} released at {time} ns")
    assertions = [line for line in log.splitlines() if "ssertion" in line]
    if assertions:
        print(f"{len(assertions)} assertion messages, first: {assertions[0]}")

    start = {name: int(value) for name, value in re.findall(r"^START (\S+) ([01])$", log, re.M)}
    ports = {}
    for name, kind, samples, unknown, first in re.findall(r"^PORT (\S+) (control|data) (\d+) (\d+) (\S+)$", log, re.M):
        ports[name] = (kind, int(samples), int(unknown), float(first))
    outputs = top_outputs("rtl/pequin_ece.sv")
    if not outputs or set(outputs) != set(ports) or set(outputs) != set(start):
        raise CannotRun(f"the bench watches {sorted(ports)}, the top's outputs are {sorted(outputs)}")
    unclassed = [name for name in outputs if CONTROL_NAME.search(name) and ports[name][0] != "control"]
    if unclassed:
        raise CannotRun(f"the bench takes {', '.join(unclassed)} for data")
    if not any(start[name] for name, entry in ports.items() if entry[0] == "control"):
        raise CannotRun("no control output was unknown at the first clock edge, so the run did not start from X")

    print(f"{'output':<20} {'kind':<8} {'X at start':>10} {'samples':>8} {'unknown':>8} {'first X (ns)':>12}")
    for name in outputs:
        kind, samples, unknown, first = ports[name]
        shown = f"{first:.3f}" if unknown else "-"
        print(f"{name:<20} {kind:<8} {'yes' if start[name] else 'no':>10} {samples:>8} {unknown:>8} {shown:>12}")
    failed = [name for name in outputs if ports[name][0] == "control" and ports[name][2]]
    watched = min(samples for _, samples, _, _ in ports.values())
    if watched == 0:
        raise CannotRun("an output was never sampled after its reset")
    controls = sum(1 for entry in ports.values() if entry[0] == "control")
    print(f"FIGURE unknown_control_outputs {len(failed)}")

    if failed:
        return False, f"control outputs unknown after reset: {', '.join(failed)} (of {controls}, over {watched} cycles)"
    return True, f"all {controls} control outputs known over {watched} core cycles after both resets at their minimum length"


run_check("reset_sim", options.verdict, body)
