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

![Placed top level](doc/images/pequin_ece_place.png)

The picture is the placed top level (west column, two engines, hub, two
engines), written by `flow/place.tcl`.

## Status

The design is in its trial-netlist phase: specification, model, full RTL,
testbench, constraints and the flow through placement exist at both levels,
and the engine runs on through its clock tree and global route. Nothing is
detail-routed yet, so the design is **not signed off**. The figures below
come from the RTL and bench of commit f53a8b4 and the flow of commit
8425f92, and each names the run that made it.
Timing figures rest on the memories' typical-only views and, at the top, on
the engine's placed timing model, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 16+4 workload | at least 32.0 bytes per cycle | 32.00 | bench `+test=workload` |
| ingress to banks, no contention | at most 9 cycles | 9 | bench `+test=latency` |
| interleaved fragment order | 32.0 (second review, S3) | 26.37, open | bench `+test=interleaved` |
| lockstep start | printed only | 27.12 | bench `+test=lockstep` |
| placed setup WNS, slow corner, gf_engine | no worse than -47 ps | +130.7 ps, TNS 0 | `make LEVEL=gf_engine place` |
| placed setup WNS, slow corner, pequin_ece | no worse than -47 ps | +6.5 ps, TNS 0 | `make LEVEL=pequin_ece place` |
| starting utilization | 52% | 52.2% (top), 60.5% (engine, planned 60 to 65%) | `make check_floorplan` |
| SLVT share of cells | at most 32% | 0.2% (top), 0.0% (engine) | placement report |
| cells at synthesis | about 50,000 | 60,696 with E = 4 (28,888 top, 7,952 an engine) | `make synth` |
| bench mutants | 26 of 30, 14 of 20 | 26 of 30 and 17 of 20 at the top; 26 of 30 and 16 of 20 at the engine | `signoff run --only mutants` |
| engine after clock tree and global route, SS setup / FF hold | WNS at least 0 | +3.8 ps (TNS 0) / +8.5 ps | `make LEVEL=gf_engine global_route` |
| engine global-route overflow | none | none (M2 46%, M3 42% used) | `make LEVEL=gf_engine global_route` |
| engine hold buffers | at most 10% of cell area | 421, 2.5% | `make LEVEL=gf_engine cts` |
| max transition 120 ps | every pin | engine: met after global route; top: 112 pins over at placement, worst 196 ps | placement and global-route reports |
| IR drop 3%, DRC, LVS, sign-off timing | | not run: needs detailed routing | |

Closed: the interface specification, design plan and review table; the
reference model and its tests; the RTL of every unit; the bench with twelve
runs; constraints by mode at both levels; the flow through placement with
the floorplan and scan check; early sign-off of both levels' constraints;
the engine's clock tree and global route.

Open: detailed routing, the top's clock tree, scan stitching, parasitic timing, power and IR
drop, DRC and LVS at both levels, and with them every sign-off check past
the bench; coverage (from RTL freeze on); the interleaved-order throughput
(26.37 against 32.0, listed in `signoff/pending`); the cell count above the
planned 50,000 (see the plan, section "Sizing"). Known weaknesses:

- The top's placed netlist has 112 pins over the 120 ps slew limit (worst
  196 ps, on an engine's scan output and on buffers that placement
  inserted), left for the repair after its clock tree.
- The congestion of the top's channels rests on the wire count alone. A
  trial global route of the top was stopped after 25 minutes, so there is no
  overflow figure or congestion map yet.
- The bench measures the ingress-to-bank latency through the drain, which
  the engine holds until the last word of the beat is written. It cannot see
  the banks directly.
- Three mutants of the engine's drain interlock and request queue survive,
  because the hub never lets those cases arise at the top. Reset values of
  storage that no output reads also leave survivors.
- In a Verilator build of our own with assertions on, started from
  all-ones state (`+verilator+rand+reset+1`), the bank wrapper's assertion
  fires at time 0, before reset has acted. The assertion is not yet held
  off until the first reset.
- The placed top is timed with the engine's placed timing model, written
  before its clock tree exists, with the clock gates taken as ideal.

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