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

The picture is the routed engine (`gf_engine`, 62.9 by 59.9 um) with its
four partial-parity banks, written from `build/gf_engine/6_final.odb`. The
top level (355.8 by 88.6 um) is routed but not clean:

![Routed top level](doc/images/pequin_ece_final.png)

## Status

The engine is signed off at its own level: `signoff run
signoff/gf_engine.toml` gave **SIGNOFF PASS** on the RTL, bench and flow of
commit 45533e8 and again on commit e031800 (figures in
`runs/signoff.csv`). Its stages were rerun after the script changes in
between and reproduced its databases bit for bit.

The top level is **not signed off**. It has been taken through placement,
clock tree, routing, GDS and hand-off views, and through a full `signoff
run signoff/pequin_ece.toml` (commit 6d8944f, recorded in
`runs/signoff.csv`), whose misses are listed in `signoff/pending`. After
its clock tree it met setup (+9.9 ps at SS) and hold before repair was
-2.5 ps at FF. Its global route keeps 12,785 tracks of overflow beside the
hub's west edge, and the detailed route, stopped after four passes, leaves
14,527 markers there, so every check of the layout fails: the figures of
timing, IR drop and LVS below describe that faulty layout and not the
design's margin (run record top-channel-fix). The checks of function,
constraints, placement, grid, macros, power and corners pass.

The RTL is not frozen: the word link between the hub's staging entries and
the engines fills the north channel at the hub's west edge, and its fix may
change the ingress unit or the outline.

Figures of the engine are from its sign-off run. Bench figures are from the
sign-off bench at both levels. Figures of the top are from its sign-off
run or the flow's own reports, as the last column says; they rest on the
memories' typical-only views and on the engine's timing model, so they are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 16+4 workload | at least 32.0 bytes per cycle | 32.00 | bench `+test=workload` |
| ingress to banks, no contention | at most 9 cycles | 9 | bench `+test=latency` |
| interleaved fragment order | 32.0 (second review, S3) | 26.37, open | bench `+test=interleaved` |
| lockstep start | printed only | 27.12 | bench `+test=lockstep` |
| coverage, lines and branches | at least 90% | engine 100% and 100%; top 100% and 100% with one exclusion | `signoff run --only coverage` |
| bench mutants | 26 of 30, 14 of 20 | engine 26 of 30 and 16 of 20; top 26 of 30 and 17 of 20 | `signoff run --only mutants` |
| engine setup and hold, every mode and corner | at least 0 | +7.7 ps setup (func, SS), +10.2 ps hold (func, FF) | engine sign-off |
| engine IR drop | at most 1.0% (its share of 3%) | 0.54% on VDD and VSS | engine sign-off |
| engine DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | engine sign-off |
| engine max transition 120 ps | every pin | met | engine sign-off |
| engine power, top workload | printed only | 33.3 mW (29.0 mW in the banks, estimates) | engine sign-off |
| top setup, every mode and corner | at least 0 | -750 ps (func, SS), 4,228 of 16,490 endpoints; +9.9 ps after the clock tree | top sign-off, 6d8944f |
| top hold | at least 0 | -346 ps (func, SS), -341 ps (FF); -2.5 ps (FF) after the clock tree | same |
| top max transition 120 ps | every pin | 1,372 pins over at SS, worst 1.58 ns | same |
| top routing and DRC | clean | 14,527 router markers after four passes, 12,953 of them over engine 1 | `make LEVEL=pequin_ece route` |
| top global route | no overflow | 12,785 tracks after 20 iterations | same |
| top hold buffers after clock tree | at most 10% of cell area | 2,140, 2.5% | `make LEVEL=pequin_ece cts` |
| starting utilization | 52% | 46.4% (block, outline 355.75 by 88.56 um), open; 60.5% (engine alone) | `make check_utilization` |
| top IR drop | at most 2.0% (its share of 3%) | 28.6% VDD, 3.5% VSS, on a layout with a VDD to VSS short | top sign-off, 6d8944f |
| summed IR drop, top and engine | at most 3% per rail | 29.1% VDD, 4.1% VSS | `make check_ir_sum`, c8f4dfb |
| flat timing, both levels with SPEF | at least 0 | setup -805.4 ps (func, SS), hold -346.4 ps (SS) | `make check_flat_timing`, c8f4dfb |
| top LVS | clean | 7 shorts | same |
| SLVT share of cells | at most 32% | 0.26% of the block (top 0.43%, engine 0.08%), routed | `make check_slvt`, 333c9c1 |
| hold buffers | at most 10% of cell area | 2.08% of the block (top 2.51%, engine 1.55%), routed | `make check_hold_buffers`, 333c9c1 |
| reset simulation | no control output unknown | all 8 known | `make check_reset_sim` |
| scan shift | every chain flushed | 24 chains of the routed top and 2 of the engine pass | `make check_scan_shift_pequin_ece` |
| cells at synthesis | about 50,000 | 60,680 with E = 4 (28,888 top, 7,948 an engine) | synthesis |

Closed: the engine's layout and its sign-off; scan chains stitched by
location at both levels, with each engine chain given a head and a tail of
top flops, and a scan shift simulation that passes on the routed engine and
the routed top; the own checks and their bad inputs; coverage in CI;
hand-off views of both levels (`make LEVEL=... handoff`).

Open:

- The top's layout. Its global route keeps 12,785 tracks of overflow beside
  the hub's west edge, where the word links of the west engines (both
  staging entries of each, 1,024 wires, since the word select sits by the
  engine) and the west column's wires enter the hub. The detailed route was
  stopped after four passes with 14,527 markers, nearly all over engine 1,
  and every layout check of the top's sign-off run fails on it (timing,
  slew, clock skew, IR drop, routing, LVS shorts). The fix is in the
  floorplan or the ingress unit (run record top-channel-fix).
- The starting utilization: 46.4% against 52%, after the outline was
  widened for the channels.
- Gate simulation of the top in test mode: with the engine chains now fed
  from top flops, shift mode loads functional values into the engines and a
  bank reads and writes one address in the same cycle; the banks' enables
  are not held off while scan_en is high (engine RTL).
- The sign-off's rtl check: 24 flops of the top lose their names in
  synthesis, and 3,231 points that depend on them stay open.
- Equiv at the engines' scan inputs, a `tool:` row: the configuration can
  declare rewired ports but not a block's pins; the scan shift simulation
  stands in.
- RTL freeze with the fixed outline, which waits for the word-link fix.
- `make signoff` from a clean checkout has not been run as a whole; its
  steps were run one by one on the build of this session (3069cc0), and
  the own checks that read the top's sign-off output (flat timing, summed
  IR drop) ran on a layout that is not clean.
- The interleaved-order throughput (26.37 against 32.0), listed in
  `signoff/pending`; the cell count above the planned 50,000 (design plan,
  section "Sizing").
- A post-route ECO stage: a first trial left 251,217 router markers and was
  taken out (run record engine-route).

Known weaknesses:

- The bench measures the ingress-to-bank latency through the drain, which
  the engine holds until the last word of the beat is written.
- Mutants of the engine's drain interlock and of storage reset values that
  no output reads survive, because the hub never lets those cases arise.
- The design's assertions are held off in the bench until the first reset
  is released, so a fault before that is not seen.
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
cts, global_route, route, finish (fill, extraction, `6_final.*`) and gds.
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