# Pequin-ECE

Pequin-ECE is the Reed-Solomon erasure-coding engine of a storage accelerator
SoC. It computes GF(2^8) parity (polynomial 0x11D) for stripes of up to 16
data and 4 parity fragments of 512 bytes, and rebuilds lost fragments of a
degraded read with the same arithmetic and an inverted matrix. Job
descriptors wait in an encode and a reconstruction queue, a credit arbiter
hands stripes to four hardened GF engines, fragment data streams in as
256-bit AXI4-Stream beats, and finished parity drains in job order onto a
256-bit egress stream with a 32-bit completion per stripe. The block is built
in ASAP7 for 1.06 GHz (0.943 ns at SS, 0.63 V, 100 C) as a 4:1 strip with 19
SRAM macros.

![Routed engine](doc/images/gf_engine_final.png)

The routed engine (`gf_engine`, 62.9 by 59.9 um) with its four
partial-parity banks, and below it the routed top level (355.8 by 88.6 um)
with its four engines, both from the release build of commit 7177e54
(`build/LEVEL/final.png`). The top is routed but not clean.

![Routed top level](doc/images/pequin_ece_final.png)

## Status

**Release build.** `make signoff` ran on a clean clone of commit 7177e54,
with an empty build folder, and took both levels from their RTL to GDS and
hand-off views, ran `signoff run` at each level in both modes (func and
shift) at every corner, and then the own checks and their bad inputs, in
1 h 25 min. Its figures are in `runs/signoff.csv`, and every item that it
failed is listed with its figure and cause in `signoff/pending`:

- `gf_engine`: **SIGNOFF FAIL**, on one item only: two pins over the
  120 ps slew limit at SS by under 2 ps. Everything else passed, routing,
  DRC, LVS, IR drop and timing at every mode and corner among it.
- `pequin_ece`: **SIGNOFF FAIL**: slack, electrical, clocks, routing, LVS,
  DRC and IR drop fail on the routed top, the engine scan inputs fail the
  rtl and equiv comparisons (a `tool:` row each), and the interleaved
  throughput goal is missed. Placement, grid, size, structure, design,
  parasitics, corners, crossings, bench, coverage, macros, exceptions,
  constraints, SDC, power, gate simulation and mutants pass.
- Own checks: SLVT share, hold-buffer area, reset simulation and the scan
  shift simulations at both levels pass; flat timing, utilization and the
  summed IR drop fail; every check refused its bad input.

**After the release.** A post-route ECO stage (`make LEVEL=... eco`)
repairs slew, capacitance, hold and setup on the extracted layout. On the
engine it fixed both slew pins, and a sign-off run of the repaired engine
(`build/signoff/gf_engine_eco`, commit 2ca51b8) passed every item;
the engine's pending row was then removed (run record post-route-eco). On
the top, the credit arbiter's registers now stand in the west column beside
the descriptor queues and the context table's tag registers at the hub's
west edge (`register_clusters`): on the global route's estimate the
failing endpoints fell from -71,162 ps of TNS to -28,568 ps and the
overflow from 817 to 191 tracks (trial T10, run record top-timing-closure).
Neither change has been through a full `make signoff` yet, so the
pending rows of the top still hold the release's figures.

**RTL freeze.** The RTL is frozen as it stands since commit 1be7eee, with
NUM_ENGINES = 4. The outlines are fixed:

| level | die (um) | core (um) | utilization at synthesis |
|---|---|---|---|
| `pequin_ece` | 355.752 by 88.560 | 0.540 0.540 to 355.212 88.020 (354.672 by 87.480) | 46.4% |
| `gf_engine` | 62.856 by 59.940 | 0.540 1.080 to 62.316 58.860 (61.776 by 57.780) | 60.5% |

The top's outline derived from the synthesized area at 52% (331.56 by
83.70 um) did not route (trial T2, run record top-channel-fix), so the top
keeps the wider outline and the 52% start is a listed miss. Later RTL
changes need a reason from a report, a review or a failing test. The
interface specification and the design plan, each in its section "RTL
freeze", say the same.

Figures of the release build are from its sign-off runs (commit 7177e54).
Bench figures are from the sign-off bench at both levels. Top figures rest
on the memories' typical-only views and on the engine's timing model, so
they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 16+4 workload | at least 32.0 bytes per cycle | 32.00 | bench `+test=workload` |
| ingress to banks, no contention | at most 9 cycles | 9 | bench `+test=latency` |
| interleaved fragment order | 32.0 (second review, S3) | 26.37, open | bench `+test=interleaved` |
| lockstep start | printed only | 27.12 | bench `+test=lockstep` |
| coverage, lines and branches | at least 90% | engine 100% and 100%; top 100% and 100% with one exclusion | `signoff run --only coverage` |
| bench mutants | 26 of 30, 14 of 20 | engine 26 of 30 and 16 of 20; top 26 of 30 and 17 of 20 | `signoff run --only mutants` |
| engine setup and hold, every mode and corner | at least 0 | +7.9 ps setup (func, SS), +10.6 ps hold (func, FF); with the ECO +8.4 and +10.5 | release; `gf_engine_eco` |
| engine max transition 120 ps | every pin | 2 pins over (121.2 ps); with the ECO none | release; `gf_engine_eco` |
| engine IR drop | at most 1.0% (its share of 3%) | passes | release |
| engine DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | release |
| engine power, top workload | printed only | 33.4 mW | release |
| top setup, every mode and corner | at least 0 | -218.5 ps (func, SS), 1,171 of 16,490 endpoints; -52.8 ps at 5 outputs | release |
| top hold | at least 0 | -85.5 ps (func, FF), 404 endpoints | release |
| top max transition 120 ps | every pin | 851 pins over at SS, worst 844 ps; 1 over its capacitance | release |
| top port skew | at most 47.2 ps | 131.6 ps (func, SS) | release |
| top routing | clean | 18 markers on three nets at engine 1's M6 obstruction | release |
| top global route | no overflow | 817 tracks after 20 iterations; 191 in trial T10 | release; T10 |
| top LVS | clean | one short, VDD to VSS through one net | release |
| top DRC | clean | M6 and M7 widths over 640 nm (169 and 31), four M6 spacings | release |
| top IR drop | at most 2.0% (its share of 3%) | 19.6% VDD, 3.5% VSS, on a layout with a VDD to VSS short | release |
| summed IR drop, top and engine | at most 3% per rail | 20.1% VDD, 4.1% VSS | `make check_ir_sum`, release |
| flat timing, both levels with SPEF | at least 0 | setup -218.5 ps (func, SS), hold -82.3 ps (FF) | `make check_flat_timing`, release |
| SLVT share of cells | at most 32% | 0.40% of 79,209 cells (top 0.42%, engine 0.37%) | `make check_slvt`, release |
| hold buffers | at most 10% of cell area | 2.00% of the block (top 2.29%, engine 1.64%) | `make check_hold_buffers`, release |
| starting utilization | 52% | 46.43% (top's core), open; 60.52% (engine alone) | `make check_utilization`, release |
| reset simulation | no control output unknown | all 8 known over 246 cycles | `make check_reset_sim`, release |
| scan shift | every chain flushed | 24 chains of the routed top and 2 of the engine pass | `make check_scan_shift_*`, release |
| cells at synthesis | about 50,000 | 61,698 with E = 4 (29,906 top, 7,948 an engine) | release |

Closed: the first full pass of both levels from RTL to GDS and hand-off
views, through a full `signoff run` at each level, from a clean `make
signoff` (release build of 7177e54), with every miss listed in
`signoff/pending`; RTL freeze with the fixed outlines; scan chains stitched
by location at both levels with a scan shift simulation that passes on
both routed levels; the own checks and their bad inputs; coverage in CI;
hand-off views of both levels (`make LEVEL=... handoff`); a post-route ECO
stage that brought the engine through every sign-off item.

Open:

- Top timing: -218.5 ps setup and -85.5 ps hold in the release build. The
  worst paths ran from the descriptor queues in the west column to the
  credit arbiter, which the placer had spread to the hub; that is fixed at
  global route (T10), where the core reset's fanout into the west column
  now binds (-298.2 ps at one endpoint, -55 ps elsewhere). The west half
  of the clock tree is clocked about 130 ps after the hub, which breaks the
  port skew limit (run record top-timing-closure).
- Top layout: 817 tracks of global-route overflow at the hub's west edge,
  18 router markers and one VDD to VSS short on a net over engine 1, and
  DRC width faults where parallel M6 and M7 wires merge beside engine 1;
  the IR drop figures are read on that shorted layout.
- Top slew: 851 pins over the limit; the top was repaired up to its clock
  tree only. The ECO stage repairs it on the routed layout, not yet run to
  sign-off at the top.
- The engine scan inputs in the rtl and equiv comparisons, two `tool:`
  rows: the configuration can declare rewired ports but not a block's
  pins; the scan shift simulation stands in.
- The starting utilization (46.4% against 52%); the interleaved-order
  throughput (26.37 against 32.0); the cell count above the planned 50,000
  (design plan, section "Sizing").
- A full `make signoff` with the ECO stage and the register clusters.

Known weaknesses:

- The rtl check is told of nine registers that synthesis merges or renames
  (`[[retimed]]` in the top's configuration); the cause is traced for three
  of them (a merge of equal registers and the naming of unpacked arrays)
  and not for the other six.
- The global route's overflow of the top changes by hundreds of tracks
  with small changes of placement (0, 191, 817 and 1,725 in the trials),
  so one trial's figure does not carry over to the next build.
- The bench measures the ingress-to-bank latency through the drain, which
  the engine holds until the last word of the beat is written.
- Mutants of the engine's drain interlock and of storage reset values that
  no output reads survive, because the hub never lets those cases arise.
- The design's assertions are held off in the bench until the first reset
  is released and during a scan shift until the next reset, so a fault in
  those windows is not seen.
- The scan shift simulation checks each chain's length, ends and polarity,
  not the order of its flops, and does not catch a scan enable stuck high.
- The top's stitch reads the engine's chain lengths from the engine's
  report; the scan shift simulation fails if they disagree.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | interface specification, design plan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` memory models |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | Python reference model and its tests |
| `flow/` | Yosys and OpenROAD scripts, one per stage; settings and constraints |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and records of the runs that decided something |
| `checks/` | own sign-off checks: flat timing, utilization, SLVT, hold buffers, IR sum, reset and scan shift simulations |
| `tests/cases/` | inputs that the project's own checks are shown to fail on |

## Tools

The sign-off command `signoff` is required: it judges the design and is not
part of this repository. The flow uses Yosys 0.69 with read_slang, OpenROAD
26Q2, Verilator 5.046, Icarus 13, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Python 3 with pytest.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model's tests, the bench with its coverage and mutants
at both levels (`signoff run --only lock,design,bench,coverage,mutants`),
the engine through global placement and scan stitching with the floorplan
and scan check, and `signoff run --early` on the engine's placed database
and the top's synthesized netlist.

    make LEVEL=gf_engine handoff     # engine to GDS and its hand-off views
    make LEVEL=pequin_ece handoff    # top to GDS with four engines
    make signoff                     # both levels, sign-off at each, own checks

The stages are synth, floorplan, scan, pdn, global_place, stitch, place,
cts, global_route, route, eco (repair on the extracted layout and a new
detailed route), finish (fill, extraction, `6_final.*`) and gds.
`abstract` writes a level's LEF and its Liberty at SS, TT and FF, one corner
a session, and `handoff` gathers GDS, LEF, Liberty, netlist, SPEF and the
SDC of each mode in `build/LEVEL/handoff/`. Each stage reruns when the
content of its inputs changes. `make signoff` runs the sign-off command at
both levels and then the own checks, which the command does not make:

| target | check |
|---|---|
| `check_flat_timing` | both levels' netlists and SPEF linked flat in OpenSTA, every mode at SS and FF |
| `check_utilization` | synthesized area over the core against the starting 52% |
| `check_slvt` | SLVT share of all cells of the block, at most 32% |
| `check_hold_buffers` | hold-buffer area, at most 10% of cell area |
| `check_ir_sum` | the top's and the engine's static drop added, at most 3% per rail |
| `check_reset_sim` | four-state Icarus run: no control output unknown after reset |
| `check_scan_shift_gf_engine`, `check_scan_shift_pequin_ece` | a pattern flushed through every scan chain |
| `check_cases`, `check_scan_shift_case` | each check above refused on its bad input in `tests/cases/` |

No clock-path slew script is written, because the constraints set no
`-clock_path` transition limit and the command's electrical check reads the
slew at every pin, clock pins included.

Build output goes to `build/`, which is not committed.