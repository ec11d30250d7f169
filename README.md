# Pequin-ECE

Pequin-ECE is the Reed-Solomon erasure-coding engine of a storage accelerator
SoC. It computes GF(2^8) parity (polynomial 0x11D) for stripes of up to 16
data and 4 parity fragments of 512 bytes, and rebuilds lost fragments of a
degraded read with the same arithmetic and an inverted matrix. Job
descriptors wait in an encode and a reconstruction queue, and a credit
arbiter hands stripes to four hardened GF engines. Fragment data streams in
as 256-bit AXI4-Stream beats, and finished parity drains in job order onto a
256-bit egress stream with a 32-bit completion per stripe. The block is
built in ASAP7 for 1.06 GHz (0.943 ns at SS, 0.63 V, 100 C) as a 4:1 strip
with 19 SRAM macros.

![Routed top level](doc/images/pequin_ece_final_2931f93.png)

Routed top level at A0, 334.08 by 84.24 um, from the clean build of 2931f93. The clean build of 617f15e wrote the same DEF.

## Targets and results

The figures below come from one `make signoff` of 617f15e in a fresh clone
with an empty build folder (run record build-617f15e), and from its record
in `runs/signoff.csv`. Its layouts are those of the build of 2931f93 (equal
DEF and netlists at every configuration). Every limit is the specification's. Top figures rest
on the memories' typical-only views and on the engine's timing model, and
power rests on estimated SRAM figures, so they are estimates.

| target | limit | A0 | B0 |
|---|---|---|---|
| clock period, both levels (`core_clk`) | 0.943 ns (1.06 GHz) at SS | met at 0.943 ns | met at 0.943 ns |
| engine setup slack (func, SS) | at least 0, 28 ps uncertainty | +4.5 ps | +4.8 ps |
| engine hold slack (func, FF) | at least 0, 5 ps (A0) or 10 ps (B0) uncertainty | +9.9 ps | +2.7 ps |
| engine worst slew | 120 ps (A0), 90 ps (B0) | 115.9 ps | 87.3 ps |
| engine port skew (SS, TT, FF) | 47.15 ps (5% of the period) | 16.8, 11.5, 9.1 ps | 17.1, 11.7, 9.0 ps |
| engine clock slew (TT) | 60 ps | 26.7 ps | 26.9 ps |
| engine IR drop | 1.0% per rail | 0.58% VDD, 0.54% VSS | 0.58% VDD, 0.54% VSS |
| engine die area | - (a) | 3,314 um2, 55.296 um wide | same outline |
| engine cells and macros | at most 21,000 cells at synthesis (1.5 x 14,000) | 8,457 cells at synthesis, 4 macros | 89 cells added (81 slew buffers and 1 hold buffer among them), 7 of 11,268 instances moved |
| engine power (top workload) | printed only | 33.9 mW | 34.0 mW |
| engine DRC, LVS, routing | clean | clean, 0 router markers | clean |
| top setup slack (func, SS) | at least 0, 28 ps uncertainty | +3.2 ps | +4.1 ps |
| top hold slack (func, FF) | at least 0, 5 ps (A0) or 10 ps (B0) uncertainty | +9.5 ps | +1.4 ps |
| top worst slew | 120 ps (A0), 90 ps (B0) | 112.3 ps | 85.5 ps |
| top port skew (SS, TT, FF) | 47.15 ps at each corner | 37.5, 21.5, 14.4 ps | 38.1, 21.9, 19.2 ps |
| top clock slew (TT) | 60 ps | 27.4 ps | 28.3 ps |
| top IR drop | 2.0% per rail | 1.23% VDD, 1.23% VSS | 1.23% VDD, 1.23% VSS |
| IR drop, top and engine summed | 3% per rail | 1.81% VDD, 1.77% VSS | not measured |
| flat timing across both levels (SS setup, FF hold) | at least 0 | +4.2, +9.3 ps | +4.8, +3.1 ps |
| top die area (goal) | at most 28,200 um2 | 28,143 um2 | same outline |
| top starting utilization | 52% | 50.75%, listed | same outline |
| top cells and macros | at most 66,000 own cells at synthesis (1.5 x 44,000), 19 macros in the block | 23,142 own cells at synthesis, 36,018 top instances placed | 1,556 cells added, 78 of 38,371 top instances moved |
| top power (workload) | printed only | 167.8 mW | 168.1 mW |
| top DRC, LVS, routing | clean | clean | clean |
| workload throughput, 16+4 stripes | at least 32.0 bytes per cycle | 32.00 | same RTL |
| lockstep start | printed only | 27.12 | same RTL |
| interleaved fragment order (goal) | at least 32.0 bytes per cycle | 32.00 | same RTL |
| beat latency, ingress to banks | at most 9 cycles | 9 | same RTL |

(a) The engine has no area or utilization limit of its own. The starting 52% applies to the top's core.

The bench figures come from the top-level testbench, which both levels'
records carry. The release notes give the history of releases and trials.

## Verdicts

| configuration | verdict (clean build of 617f15e) | release bars (`signoff run --release`) |
|---|---|---|
| `gf_engine` (A0) | **SIGNOFF PASS** (26 passed) | **SIGNOFF PASS** (28 passed) |
| `gf_engine_b0` | **SIGNOFF PASS** (27 passed) | **SIGNOFF PASS** (29 passed) |
| `pequin_ece` (A0) | **SIGNOFF PASS** (28 passed) | **SIGNOFF PASS** (30 passed) |
| `pequin_ece_b0` | **SIGNOFF PASS** (29 passed) | **SIGNOFF PASS** (31 passed) |

The build ran in a clone with no locked files beside it, so its lock and
record checks were not applicable. The release bars ran on that build's
folder from 7c55651, which holds the same design and record beside the
locked files. This is release 1.2 (release notes). Main differs from
617f15e in documents and records, in the reset simulation's script
(below), and in the top's register bench and the fault check (Open).

A clean `make signoff` of 9d41079, which holds the register bench and the
new reset simulation script, gave **SIGNOFF PASS** at `gf_engine` (26
passed), `gf_engine_b0` (27), `pequin_ece` (28, the register bench
among its coverage and mutant runs) and `pequin_ece_b0` (29), with the
same recorded figures and the same own-check figures; there the reset
simulation and the fault check passed, every bad input was refused, and
utilization failed as before (run record build-9d41079). No `--release` run was made on it.

Shift mode leaves `scan_en` free at both levels, so the paths from
`scan_en` to every SE pin and the engines' `scan_en` pins are timed in
sign-off (worst hold +11.1 ps in the engine, +2.8 ps in its B0, +24.8 ps
at the top's A0 and +15.5 ps at its B0, all at FF, read in the build of
2931f93 on the same layouts).

Of the own checks, flat timing at A0 and at B0, the scan shift of both
levels, the SLVT share, the hold-buffer area, the summed IR drop, the
moved instances of both B0 ECOs and the hand-off SDC of every
configuration passed, and every bad input was refused but the reset
simulation's. Two checks did not pass:

- utilization, 50.75% (listed);
- the reset simulation could not run, because Icarus 13 does not
  elaborate one line of the engine (an index into the held words by a
  signal), and its bad input could not be judged either (exit 2 where a
  miss is expected). Main's script now simulates the engine from Yosys's
  translation of its RTL. Run alone on 80d30de it passes (all 8 control
  outputs known after both resets at their minimum length) and fails on
  its bad input (run record reset-sim-translation).

Every level passes sign-off in this build, but the design is not signed
off as a whole, because the utilization check fails.

## Open

`signoff/pending` lists the listed items with their figures and causes.

- **Reset simulation**: passes on main and inside the clean `make
  signoff` of 9d41079 (all 8 control outputs known over 230 core cycles
  after both resets at their minimum length), but has not been part of a
  release (above).
- **Register bench and fault check**: added after release 1.2. The top's
  register bench (`pequin_ece_regs_tb`: every register over all 32 bits,
  and a core reset at twenty offsets around a stray beat) passes, and both
  named faults in `tests/cases/bench_faults.toml` fail one of its runs
  while passing all twelve runs of the top's bench. In the clean build of
  9d41079 the top's A0 sign-off ran it in its coverage and mutant checks
  and passed (mutants 27 of 30 and 19 of 20), and the fault check passed
  among that build's own checks (both faults caught). No
  release has been made with it (run records register-bench-faults and
  build-9d41079).
- **Starting utilization**, against 52% on the committed outline: 49.38% in
  release 1.1, 50.75% with the held lanes (design plan, section
  Floorplan). Three trials on the 52% outline overflowed the global route
  (the best by 185 tracks), and the outline of trial C2 overflowed in clean
  builds. The die-area goal is met (28,143 um2).

## Since release 1.1

Release 1.1 missed the interleaved-order goal (26.37 against 32.0 bytes
per cycle). Lanes 0 and 2 of each engine now keep the words that they last
wrote, so a word whose lane last wrote the same slot and offset reads no
bank, and the drain finds every other cycle free. The bench gives 32.00
for the interleaved order, and 32.00, 27.12 and 9 cycles for the workload,
lockstep and latency runs as before. To keep the engine in its outline the
multiply moved into the accumulate cycle. Three attempts led there (run
record interleaved-held-lanes). The global route's slew rounds move a
repeater placed over an engine into a channel (run record
global-route-slew-rounds), and a split stage after the A0 post-route ECO
buffers the nets still over the slew limit along their routes (run record
post-route-eco-split).

The engine's B0 ECO now repairs and splits to the B0 limit itself, with
no margin, and reroutes 140 nets instead of 573. With the margins of the
top, its route held two markers at bank 0's pin edge in the build of
d3d63f6 (run record engine-b0-pin-edge).

![Routed engine](doc/images/gf_engine_final_2931f93.png)

The routed engine of the clean build of 2931f93, 55.296 by 59.94 um.

The B0 layouts of the same build are `doc/images/pequin_ece_b0_final_2931f93.png`
and `doc/images/gf_engine_b0_final_2931f93.png`.

## Known weaknesses

- The engine's B0 repair and split aim at the 90 ps limit itself, and only the Vt swaps keep 3% off it. The held-word flops that spill over the banks' ends bring their nets down the pin edges, where a larger B0 change met markers (run record engine-b0-pin-edge).
- The held lanes help only where a lane's next word has the same slot and offset: fragments sent in bursts of two or more beats and two stripes mixed on one engine are not held to 32.0 and not measured, and the interleaved order is measured at k = 16, m = 4 only (design review, H3 and H4).
- The engine places at 79.0% with the held lanes, and its detailed route needs about 30 iterations against 10 before.
- The multiply now shares the accumulate cycle and is the engine's longest internal path (+85.1 ps on the routed layout of the trial, before the ECO), because the banks are clocked early.
- The A0 and B0 ECOs' detailed route also reroutes some untouched nets, so neither layout keeps every A0 wire.
- Each incremental route at the global route stage can send untouched nets round new detours.
- The far-sink step finds leaf buffers by the tree builder's names and moves a register only within one root.
- The top's clock leaf nets run on M2 to M4, although the settings give the clock M6 and M7.
- The top's B0 sign-off does not keep placement, and the engine's B0 exception list is tied to its ECO's result.
- tool: the router keeps an aborted run's markers in its session. In the builds of 2931f93, 617f15e and 9d41079 the top's B0 ECO route stopped twice on a pin without access (DRT-1231) and its split once; after the retries the router reported 7,419 and 234 markers to its last iteration, while sign-off's routing and drc checks found none in the final layout. In the build of 9d41079 the top's A0 ECO route stopped on the same two pins and reported 2,942 markers to its last iteration, and its split 205, with the same result at sign-off (run records top-b0-split-retry, build-2931f93, build-617f15e and build-9d41079).
- The A0 post-route ECO routes its touched nets in the global router's incremental mode, which counts destroyed wires' tracks as used.
- The A0 ECO's incremental global route can still send a touched net round an engine; the split stage then buffers it along that detour rather than rerouting it short (run record post-route-eco-split).
- The clock tree stage's `optimize_mirroring` does not always repeat on the same input. The clean builds of d3d63f6 and 9e45888 had equal top databases up to placement, and after the tree one cell stood mirrored the other way. From there the top differed, and its A0 setup came out +8.7 and -2.3 ps (run record post-route-setup-swaps). The held-lane trial and a stopped build had shown the same before.
- The split's mid-path buffer can leave a weak driver over the limit, with an LVT swap as the last step.
- The B0 ECO swaps flops to LVT and does not repair hold afterwards. The B0 hold margins at FF are the thinnest: +2.7 ps in the engine and +1.4 ps at the top (from the input `scan_in[11]`).
- The top's overflow swings by hundreds of tracks with small placement changes, so the outline is no proven minimum.
- The two south channels beside the gather banks stay open to placement, while the budget tables count them as the banks' only.
- The budget tables show where placement should put the logic, not where it does.
- The bench measures ingress-to-bank latency through the drain, which the engine holds until the beat's last word is written.
- The bench's port checks miss a one-cycle skew between a port's reset and its unit's, and no assertion covers the engine's input register.
- Four engine mutants survive every bench run at the engine's A0 sign-off of 617f15e. Read against the word link's order, two change nothing that a legal order shows and one a reset value; the fourth (survivor 22) loses held-lane hits after odd gaps, which costs drain cycles, and no bench run bounds the drain's wait there. None of this was proved (run record a0-signoff-617f15e).
- Assertions are held off before the first reset and during a scan shift until the next reset.
- The scan capture compares against each flop's D in the same run, with one load pattern.
- The top's stitch reads the engine's chain lengths from its report, and only the scan shift simulation cross-checks them.
- The B0 scripts repeat the A0 ECO's extraction, report and legalization procedures instead of sharing them.
- The engine's timing view keeps each clock-to-output arc's latest arrival, so the top reads those arcs with an early derate of 0.89 in place of 0.95. The view has no input slew on its clock pin, and on the path that flat timing missed at B0 in the build of 6a3758a the top then reads about 6 ps worse than flat timing (-6.7 against -0.1 ps), so the top's hold repair can add buffers that flat timing does not need (run record engine-view-hold).
- Flat timing reads each net across an engine's edge with the top's extraction only: the engine's own wire on it, up to 2.4 fF (median 0.68 fF, `clk` 4.2 fF), is not counted (run record engine-view-hold).
- The register bench runs on the RTL only: the sign-off command runs an extra bench in its coverage and mutant checks, and its bench and gate-simulation checks run the design's own bench alone (run record build-9d41079). The fault check builds the register bench with the project's clock gate model, not the sign-off command's.
- The reset simulation runs the engine from Yosys's translation of its RTL, where an `if` or `case` on an unknown value passes the unknown on instead of taking one branch (run record reset-sim-translation).
- The clock tree is built to the A0 limit of 120 ps, and B0 keeps it with 90 ps allowed (design review, F5).

The release notes, section Release 1.1, describe each in full.

## Building and testing

The flow needs the installed sign-off command `signoff`, which judges the
design and is not part of this repository. Only a SIGNOFF PASS counts as
signed off. The flow also uses Yosys 0.69 with read_slang, OpenROAD 26Q2,
Verilator 5.046, Icarus 13, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), with Python 3 and
pytest.

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model's tests, the bench with its coverage and
mutants at both levels (`signoff run --only lock,design,bench,coverage,mutants`),
the engine through global placement and scan stitching with the floorplan
and scan check, `signoff run --early` on the engine's placed database
and the top's synthesized netlist, and the named RTL faults against the
register bench (`check_bench_faults`) with that check's bad input.

    make LEVEL=gf_engine handoff     # engine to GDS and its hand-off views
    make LEVEL=pequin_ece handoff    # top to GDS with four engines
    make LEVEL=gf_engine b0_handoff  # B0 ECO of the engine and its hand-off views
    make LEVEL=pequin_ece b0_handoff # B0 ECO of the top, with the B0 engines
    make signoff                     # both levels, sign-off at each, own checks

The stages are synth, floorplan, scan, pdn, global_place, stitch, place,
cts, global_route (with repair on the routed estimate), route,
route_extract (the routed layout's SPEF), eco (repair on the extracted
layout, with only the touched nets routed again), eco_extract (the repaired
layout's SPEF), split (nets still over the slew limit split on their routed
wires), split_extract (the split layout's SPEF), swap (a faster threshold
for the cells of setup paths within 2 ps of missing and for the drivers
of nets within 3% of the slew limit), finish (fill,
extraction, `6_final.*`) and gds. Each stage reruns
when the content of its inputs changes. `abstract` writes a level's LEF and its Liberty at SS, TT and FF,
one corner a session, without a driver on the inputs or a load on the
outputs. `handoff` gathers GDS, LEF, Liberty, netlist, SPEF and
the SDC of each mode and corner in `build/LEVEL/handoff/`. The hand-off SDC
holds plain commands with numbers, and the port budgets, which the
constraints count from the registers' mean clock arrival, are resolved at
its corner.

The B0 stepping (hold uncertainty 10 ps, max transition 90 ps) is an ECO
on a copy of each level's A0 final database, whose RTL and scripts stay as
they are. `eco/eco.mk` runs `b0_start`, `b0_eco`, `b0_split` and `b0_swap`,
then the flow's finish, gds, abstract and handoff scripts through
`eco/session.tcl`, with `eco/b0.sdc` read after the level's constraints. It
writes `build/LEVEL_b0/`, and the top's B0 session reads the engine's B0
views from `build/gf_engine_b0/`.

`make signoff` builds the engine first, then its sign-off and B0 beside the
top's A0, then the top's B0. It runs the sign-off command on all four
configurations and then the own checks below, which the command does not
make. Each line of work logs to `build/logs/signoff_*.log`, the command
writes `build/signoff/NAME/report.json`, and all build output stays in
`build/`, which is not committed.

| target | check |
|---|---|
| `check_flat_timing` | both levels' netlists and SPEF linked flat in OpenSTA, every mode at SS and FF |
| `check_flat_timing_b0` | the same on both levels' B0 netlists and SPEF, with the B0 constraints read after the top's |
| `check_utilization` | synthesized area over the core against the starting 52% |
| `check_slvt` | SLVT share of all cells of the block, at most 32% |
| `check_hold_buffers` | hold-buffer area, at most 10% of cell area |
| `check_ir_sum` | the top's and the engine's static drop added, at most 3% per rail |
| `check_reset_sim` | four-state Icarus run, no control output unknown after reset |
| `check_bench_faults` | each one-line RTL fault in `tests/cases/bench_faults.toml` fails a run of the register bench, which passes on the RTL as written (Verilator) |
| `check_scan_shift_gf_engine`, `check_scan_shift_pequin_ece` | a pattern flushed through every scan chain, then a load, one capture cycle and an unload |
| `check_cases`, `check_scan_shift_case` | each check above refused on its bad input in `tests/cases/` |
| `LEVEL=gf_engine b0_checks` | B0 engine: instances moved against A0 (at most 3%, no macro), SLVT share and hold-buffer area of the engine alone |
| `LEVEL=pequin_ece b0_checks` | B0 top: instances moved against A0, SLVT share and hold-buffer area of the top with its four B0 engines |
| `b0_cases` | each B0 check refused on its bad input |
| `LEVEL=... check_handoff_sdc` (`B0=1` for B0) | each hand-off SDC read alone in OpenSTA with the hand-off netlist and SPEF gives the flow's worst slacks, every mode and corner |
| `check_handoff_sdc_case` | the hand-off check refused on an SDC without its input delays |

No clock-path slew script is written, because the constraints set no
`-clock_path` transition limit and the command's electrical check reads the
slew at every pin, clock pins included.

`python3 flow/scan_enable_report.py build/signoff/NAME` prints, from a
sign-off run's timing facts, the endpoints of shift mode whose paths start
at `scan_en`, with the worst setup and hold among them at each corner.

`python3 flow/floorplan_budget.py` prints the floorplan's budget tables
(design plan, section Floorplan) from `build/pequin_ece/synth.v`, the LEFs
and the settings, with the growth at placement read from
`build/pequin_ece/place.odb` (or given by `--growth`). The top's global
route stage also writes its failing setup endpoints grouped by start and
end unit (`build/pequin_ece/reports/global_route_setup_groups.txt`), the
registers' clock arrival by column along the strip
(`global_route_clock_regions.txt`) and a congestion map
(`build/pequin_ece/global_route.png`).

## Documents and sources

| path | contents |
|---|---|
| `doc/plan.rst` | design plan: the specification, with floorplan, clocking and sizing |
| `doc/interface.rst` | interface specification: ports, registers, ordering and resets |
| `doc/integration.rst` | integration notes: hand-off views, pins, clocks, budgets, B0 stepping |
| `doc/design_review.rst` | design review: failing cases, fixes and covering tests |
| `doc/release_notes.rst` | release notes: each release run and the trials since |
| `runs/` | run table, records of the runs that decided something, release record `signoff.csv` |
| `rtl/`, `rtl/models/` | SystemVerilog, one module per file, and the memory models |
| `tb/`, `model/` | self-checking testbenches (Verilator): the top's bench, the top's register bench and the engine's two benches; Python reference model and its tests |
| `flow/`, `eco/` | Yosys and OpenROAD scripts, one per stage, with settings and constraints, and the B0 ECO |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the pending list |
| `checks/`, `tests/cases/` | own sign-off checks and the bad inputs that they must refuse |
