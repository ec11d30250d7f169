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

![Routed top level](doc/images/pequin_ece_final_9e45888.png)

Routed top level at A0, 334.08 by 84.24 um, from the clean build of 9e45888.

## Targets and results

The figures below come from one `make signoff` of 9e45888 in a fresh clone
with an empty build folder (run record build-9e45888), and from its record
in `runs/signoff.csv`. Every limit is the specification's. Top figures rest
on the memories' typical-only views and on the engine's timing model, and
power rests on estimated SRAM figures, so they are estimates.

| target | limit | A0 | B0 |
|---|---|---|---|
| clock period, both levels (`core_clk`) | 0.943 ns (1.06 GHz) at SS | met at 0.943 ns | met at 0.943 ns |
| engine setup slack (func, SS) | at least 0, 28 ps uncertainty | +9.1 ps | +5.5 ps |
| engine hold slack (func, FF) | at least 0, 5 ps (A0) or 10 ps (B0) uncertainty | +9.7 ps | +4.3 ps |
| engine worst slew | 120 ps (A0), 90 ps (B0) | 109.8 ps | 87.3 ps |
| engine port skew (SS, TT, FF) | 47.15 ps (5% of the period) | 17.4, 11.8, 9.0 ps | 17.5, 12.0, 9.0 ps |
| engine clock slew (TT) | 60 ps | 26.2 ps | 26.0 ps |
| engine IR drop | 1.0% per rail | 0.58% VDD, 0.54% VSS | 0.58% VDD, 0.54% VSS |
| engine die area | - (a) | 3,314 um2, 55.296 um wide | same outline |
| engine cells and macros | at most 21,000 cells at synthesis (1.5 x 14,000) | 8,457 cells at synthesis, 4 macros | 69 slew buffers and 1 hold buffer added, 5 of 11,286 instances moved |
| engine power (top workload) | printed only | 33.9 mW | 34.0 mW |
| engine DRC, LVS, routing | clean | clean, 0 router markers | clean |
| top setup slack (func, SS) | at least 0, 28 ps uncertainty | -2.3 ps, **missed** (b) | +5.0 ps |
| top hold slack (func, FF) | at least 0, 5 ps (A0) or 10 ps (B0) uncertainty | +9.3 ps | +3.9 ps |
| top worst slew | 120 ps (A0), 90 ps (B0) | 119.4 ps | 85.9 ps |
| top port skew (SS, TT, FF) | 47.15 ps at each corner | 30.6, 33.8, 36.3 ps | 35.5, 38.0, 40.2 ps |
| top clock slew (TT) | 60 ps | 24.0 ps | 24.1 ps |
| top IR drop | 2.0% per rail | 1.23% VDD, 1.23% VSS | 1.23% VDD, 1.23% VSS |
| IR drop, top and engine summed | 3% per rail | 1.81% VDD, 1.77% VSS | not measured |
| top die area (goal) | at most 28,200 um2 | 28,143 um2 | same outline |
| top starting utilization | 52% | 50.75%, listed | same outline |
| top cells and macros | at most 66,000 own cells at synthesis (1.5 x 44,000), 19 macros in the block | 23,142 own cells at synthesis, 34,999 top instances placed | 1,546 cells added, 162 of 37,352 top instances moved |
| top power (workload) | printed only | 167.7 mW | 167.9 mW |
| top DRC, LVS, routing | clean | clean | clean |
| workload throughput, 16+4 stripes | at least 32.0 bytes per cycle | 32.00 | same RTL |
| lockstep start | printed only | 27.12 | same RTL |
| interleaved fragment order (goal) | at least 32.0 bytes per cycle | 32.00 | same RTL |
| beat latency, ingress to banks | at most 9 cycles | 9 | same RTL |

(a) The engine has no area or utilization limit of its own. The starting 52% applies to the top's core.

(b) One endpoint, from the input `desc_valid`. The same inputs gave +8.7 ps in the build of d3d63f6, whose clock tree stage mirrored one cell otherwise. Main now adds a stage of Vt swaps after the split, which gave +18.7 ps on a copy of this build's top (run record post-route-setup-swaps). No clean build has run it yet.

The bench figures come from the top-level testbench, which both levels'
records carry. The release notes give the history of releases and trials.

## Verdicts

### Build of 6a3758a (run record build-6a3758a)

Main now times `scan_en` in shift mode at both levels and runs flat timing
on the B0 revision too. Its first pass (6a3758a; the engine's B0 sign-off
again from 3dec26a with this layout's frozen list) gave:

| configuration | verdict | failed or open | setup SS, hold FF |
|---|---|---|---|
| `gf_engine` | SIGNOFF OPEN (24 passed) | coverage, mutants (listed) | +4.5, +9.9 ps |
| `gf_engine_b0` | **SIGNOFF PASS** (27 passed) | none | +4.8, +2.7 ps |
| `pequin_ece` | SIGNOFF FAIL (25 passed) | electrical (one net 123.9 ps against 120), crossings of shift mode unlisted; levels open | +9.4, +9.1 ps |
| `pequin_ece_b0` | SIGNOFF FAIL (28 passed) | crossings of shift mode unlisted | +8.5, +2.7 ps |

Own checks of that pass: flat timing at A0 passed (+8.5 setup, +8.7 hold);
**flat timing at B0 missed hold by 0.1 ps** at FF, on the path from
engine 1's `drain_data[134]` register to the gather register, which the
top's B0 sign-off reads at +18.1 ps through the engine's model; the cause
of that gap has not been found and nothing was repaired. Utilization and
the reset simulation are listed as before; every other own check and bad
input passed. Paths from `scan_en` to every SE pin and the engines'
`scan_en` pins now appear in the sign-off timing of shift mode (worst hold
+11.1 ps in the engine, +19.6 ps at the top at A0, +13.7 ps at B0).

d3affb7 lists the crossings of shift mode and swaps the driver of a net
still over the slew limit on the split extraction. Its second pass
reproduced the engine's databases and verdicts. The top's A0 sign-off of
d3affb7 gave **SIGNOFF OPEN** (27 passed; open only levels, which carries
up the engine's listed items): setup +9.4 ps, hold +9.1 ps, electrical and
crossings passed. The top's B0 ECO and sign-off of d3affb7 and its own
checks had not ended when this README was written.

### Clean build of 9e45888 (the targets table above)

| configuration | verdict (clean build of 9e45888) | release bars (`signoff run --release`) |
|---|---|---|
| `gf_engine` (A0) | SIGNOFF OPEN (24 passed; coverage and mutants listed) | not run, an item is open |
| `gf_engine_b0` | **SIGNOFF PASS** (27 passed) | **SIGNOFF PASS** (29 passed) |
| `pequin_ece` (A0) | SIGNOFF FAIL (26 passed; slack failed, levels open) | not run, a check failed |
| `pequin_ece_b0` | **SIGNOFF PASS** (29 passed) | **SIGNOFF PASS** (31 passed) |

Release 1.2 is not made. Both B0 configurations are signed off, and pass
the release bars, run from c6de64d, which records this build's figures. The
engine's A0 is open only on the two listed runs of the locked engine
bench, which the top's levels check carries up. The top's A0 misses setup
by 2.3 ps on one endpoint.

Of the own checks, the scan shift of both levels, the SLVT share, the
hold-buffer area, the summed IR drop, the moved instances of both B0
ECOs and the hand-off SDC of every configuration passed, and every bad
input was refused but the reset simulation's. Three checks did not pass:

- flat timing, -1.5 ps of setup at SS, the top's A0 miss read flat;
- utilization, 50.75% (listed);
- the reset simulation could not run, because Icarus 13 does not
  elaborate one line of the engine (an index into the held words by a
  signal). It failed the same way in the build of d3d63f6. A two-way
  select of the same function lets it pass, but changes synthesis, and the
  engine's placed utilization then exceeds the floorplan check's ceiling
  (0.782 against 0.78), so the RTL is unchanged and the item is listed. Its bad input
  could not be judged either (exit 2 where a miss is expected).

## Open

`signoff/pending` lists the listed items with their figures and causes.

- **Release 1.2** is not made (above).
- **Flat timing at B0**: -0.1 ps of hold in the first pass of 6a3758a
  (above); no repair made, cause of the flat against model gap not found.
- **Top B0 of d3affb7** (on the A0 layout with the slew swap): ECO,
  sign-off and own checks not run to their end; the top's A0 of d3affb7
  is OPEN only on levels.
- **Top A0 setup**: -2.3 ps on one input path in the clean build of
  9e45888; +9.4 ps with the swap stage in the build of 6a3758a.
- **Reset simulation** (listed). Flat timing at A0 missed in the build of
  9e45888 (-1.5 ps) and passed in the build of 6a3758a (+8.5 ps setup,
  +8.7 ps hold).
- **Main is ahead of every complete build** by the slew swaps of d3affb7,
  which change the top's layout.
- **Two runs of the locked engine bench**, `hold` and `reset`, fail on the
  held lanes (listed). Both take it that a stream of beats at one slot and
  offset reads the banks in every cycle, which the interleaved-order goal
  must change. The engine's coverage and mutants checks stop at that bench,
  so the engine's A0 is OPEN in every build, and the top's levels check
  carries that up. The engine's held-lane bench passes.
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

![Routed engine](doc/images/gf_engine_final_9e45888.png)

The routed engine of the clean build of 9e45888, 55.296 by 59.94 um.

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
- tool: the router keeps an aborted run's markers in its session, so the top's B0 split retry reported 236 stale markers that are not in the layout (run record top-b0-split-retry).
- The A0 post-route ECO routes its touched nets in the global router's incremental mode, which counts destroyed wires' tracks as used.
- The A0 ECO's incremental global route can still send a touched net round an engine; the split stage then buffers it along that detour rather than rerouting it short (run record post-route-eco-split).
- The clock tree stage's `optimize_mirroring` does not always repeat on the same input. The clean builds of d3d63f6 and 9e45888 had equal top databases up to placement, and after the tree one cell stood mirrored the other way. From there the top differed, and its A0 setup came out +8.7 and -2.3 ps (run record post-route-setup-swaps). The held-lane trial and a stopped build had shown the same before.
- The split's mid-path buffer can leave a weak driver over the limit, with an LVT swap as the last step.
- The B0 ECO swaps flops to LVT and does not repair hold afterwards (+3.3 ps at FF, the thinnest margin).
- The top's overflow swings by hundreds of tracks with small placement changes, so the outline is no proven minimum.
- The two south channels beside the gather banks stay open to placement, while the budget tables count them as the banks' only.
- The budget tables show where placement should put the logic, not where it does.
- The bench measures ingress-to-bank latency through the drain, which the engine holds until the beat's last word is written.
- The bench's port checks miss a one-cycle skew between a port's reset and its unit's, and no assertion covers the engine's input register.
- Six engine mutants survive the directed bench, and at a release only the top bench counts.
- Assertions are held off before the first reset and during a scan shift until the next reset.
- The scan capture compares against each flop's D in the same run, with one load pattern.
- The top's stitch reads the engine's chain lengths from its report, and only the scan shift simulation cross-checks them.
- The B0 scripts repeat the A0 ECO's extraction, report and legalization procedures instead of sharing them.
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
and scan check, and `signoff run --early` on the engine's placed database
and the top's synthesized netlist.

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
for the cells of setup paths within 2 ps of missing), finish (fill,
extraction, `6_final.*`) and gds. Each stage reruns
when the content of its inputs changes. `abstract` writes a level's LEF and its Liberty at SS, TT and FF,
one corner a session. `handoff` gathers GDS, LEF, Liberty, netlist, SPEF and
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
| `tb/`, `model/` | self-checking top-level testbench (Verilator), Python reference model and its tests |
| `flow/`, `eco/` | Yosys and OpenROAD scripts, one per stage, with settings and constraints, and the B0 ECO |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the pending list |
| `checks/`, `tests/cases/` | own sign-off checks and the bad inputs that they must refuse |
