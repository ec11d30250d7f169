Release notes
=============

A release of Pequin-ECE is one ``make signoff`` of a named commit in a
fresh clone with an empty build folder: both levels from RTL to GDS and
hand-off views, the B0 ECO of each level on a copy of its A0 database,
``signoff run`` of the four configurations in both modes at every corner,
and the own checks with their bad inputs. The newest entry comes first.

Release 1.2
-----------

Release 1.2 is commit 7c55651: the design, flow and checks of commit
617f15e, with the record (``runs/signoff.csv``) that the release run of
617f15e wrote, which equals the record of the build of 2931f93. Its
figures come from that run, one ``make signoff`` of 617f15e in a fresh
clone with an empty build folder, run on 2026-12-28 from 21:05 to 00:31
on 15 cores (the engine on four threads, the top on eight, with the A0
sign-off of run record a0-signoff-617f15e beside it). ``signoff run
--release`` then ran at all four configurations on the same build folder,
from a checkout of 7c55651 (run record build-617f15e).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - release bars (``signoff run --release``)
   * - ``gf_engine`` (A0)
     - **SIGNOFF PASS** (26 passed)
     - **SIGNOFF PASS** (28 passed, lock and record among them)
   * - ``gf_engine_b0``
     - **SIGNOFF PASS** (27 passed)
     - **SIGNOFF PASS** (29 passed, lock and record among them)
   * - ``pequin_ece`` (A0)
     - **SIGNOFF PASS** (28 passed)
     - **SIGNOFF PASS** (30 passed, lock and record among them)
   * - ``pequin_ece_b0``
     - **SIGNOFF PASS** (29 passed)
     - **SIGNOFF PASS** (31 passed, lock and record among them)

Every level is signed off at A0 and B0 and passes its release bars. The
run exited with an error, because two own checks did not pass: the
starting utilization (50.75% against 52%, listed after three trials on
the 52% outline) and the reset simulation, which Icarus 13 could not
elaborate. So the design as a whole is not signed off. The layouts equal
those of the build of 2931f93 (equal DEF and netlists at all four
configurations), so the pictures of that build show this release.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held lanes (run record interleaved-held-lanes) bring the interleaved
order to 32.00 bytes per cycle. The clean build of d3d63f6 passed every
check of the top of its own, A0 and B0, and failed the engine's B0 on two
markers at bank 0's pin edge (run record build-d3d63f6). With the engine's
B0 repair and split at no margin, the clean build of 9e45888 signed off
both B0 configurations, with the release bars too for the engine. The
top's A0 then missed setup by 2.3 ps on one endpoint, after its tree
stage mirrored one cell otherwise than before, and main adds a swap stage
for that (run records engine-b0-pin-edge, build-9e45888 and
post-route-setup-swaps). The engine's A0 stayed open on two runs of the
locked engine bench.

The clean build of 2931f93 times ``scan_en`` in shift mode at both levels,
runs flat timing on the B0 revision too, and writes the timing views
without the output load, with the top's early derate of 0.89 on the
engine's arcs (run records build-6a3758a, engine-view-hold and
build-2931f93). Both B0 configurations are signed off there (setup
+4.8 and +4.1 ps, hold +2.7 and +1.4 ps), the top's A0 was open only on
the engine's listed items (setup +3.2 ps, hold +9.5 ps), and flat timing
passed at A0 and B0.

In 617f15e the locked engine bench streams two offsets in turn in its
``hold`` and ``reset`` runs. Signed off again on the layout of 2931f93,
the engine's A0 and the top's A0 pass, with their release bars too (run
record a0-signoff-617f15e).

Commit e555c00 repeats the slew repair at the end of the global route
stage, each round followed by an incremental route of the nets that it
touched, until no pin is over the limit (at most six rounds). A ``make
signoff`` of e555c00 from a fresh clone with an empty build folder, started
beside the release run, built the engine as release 1.1 has it (the same
DEF at A0 and B0, both SIGNOFF PASS) and ended the top's global route
stage with no overflow on any layer, no pin over 120 ps (15, 3, 1 and 1
pins over before the rounds, none after the fourth), setup at -0.7 ps,
hold at +8.1 ps at FF and the registers at 367.1 to 432.1 ps at SS (65.0
ps), with the clock's trunk nets on M6 and M7 (its leaf nets run on the
signal layers, see Known weaknesses).

.. image:: images/pequin_ece_global_route_e555c00.png
   :alt: Global route of the build of e555c00

Its detailed route, from that global route, held 1 to 9 markers from the
8th to the 53rd iteration, every one from the 30th on at the VDD strap of
the M5 pair at x = 190.7 um under the north pins, and its 53rd iteration
wrote nothing for 38 minutes. It was stopped, so that build has no routed
top and e555c00 is not signed off (run record top-grid-pads). Release
1.1's route had stood at the same pair for 5 iterations. There 25 of the
595 M5 pins stand right over a strap pair of the core grid, which runs up
to the last row.

Commit 840c3f0 keeps the north and south pins 0.1 um off the strap pairs
and moves a register that stands more than 40 um from its leaf buffer to
the nearest leaf of the same tree. With the pins alone (trial pinx) the
tree builder hung a hub register from a west column leaf 124 um away, and
the balance spread the registers over 129.4 ps. With both (trial pinx2,
on a copy of the release run's synthesis and engine views, eight threads)
the top's global route had no overflow, setup at -1.8 ps, hold at
+10.2 ps at FF, no pin over 120 ps and the registers within 70.3 ps
(388.4 to 458.7 ps at SS), and its detailed route ended clean at the 8th
iteration (run record top-grid-pads). A ``make signoff`` of ca5e4bc (the
flow of 840c3f0) from a fresh clone with an empty build folder, started
at 14:03, built the engine as release 1.1 has it (SIGNOFF PASS at A0 and
B0), wrote the same global route database as trial pinx2 (equal
checksums) and routed the top clean at the 8th iteration. Its post-route
ECO and the sign-off of the top had not ended when this text was
committed, so 840c3f0 is not signed off.

Open past release 1.2
~~~~~~~~~~~~~~~~~~~~~

- **Starting utilization**, 50.75% against 52% (listed). The die-area goal
  is met.
- **Reset simulation.** Icarus 13 does not elaborate the engine's index
  into its held words by a signal, so the check could not run in the
  release run. Main's script simulates the engine from Yosys's
  translation of its RTL and passes, also inside the clean ``make
  signoff`` of 9d41079 (run records reset-sim-translation and
  build-9d41079).
- **Register bench.** After the release the top gained a register bench
  and a check that named one-line RTL faults fail one of its runs. In the
  clean build of 9d41079 the top's A0 sign-off ran the bench in its
  coverage and mutant checks and passed, all four configurations signed
  off, and the fault check passed; sign-off's gate simulation runs the
  design's own bench alone (run records register-bench-faults and
  build-9d41079). No release has been made with it.
- **The top's B0 ECO route** stops on a pin without access (DRT-1231),
  and after the retries the router reports markers that sign-off does not
  find in the final layout (README, Known weaknesses, the ``tool:`` item).
- **B0 hold margins** at FF are thin: +2.7 ps in the engine and +1.4 ps at
  the top.

Release 1.1
-----------

Release 1.1 is commit a11e5f5: the design, flow and checks of commit
09a31fa, with the record (``runs/signoff.csv``) that the release run of
09a31fa wrote. Its figures come from that run, one ``make signoff`` of
09a31fa in a fresh clone with an empty build folder, run on 2026-12-27
from 08:37 to 12:49 on 15 cores (the engine on four threads, the top on
eight, with a second build and a trial beside it): both levels from RTL to
GDS and hand-off views, the B0 ECO of each level on a copy of its A0
database, ``signoff run`` of the four configurations in both modes at every
corner, and the own checks with their bad inputs. The run exited with an
error, because the utilization check fails (listed). ``signoff run
--release`` then ran at the two configurations where nothing is open, on
the same build folder, from a checkout of a11e5f5. Its record check
compares the build with the committed record, and from 09a31fa's older
record the engine's B0 wire length (61,061 um against 62,446 um recorded
by the release run of 3f13b20) failed it.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - release bars (``signoff run --release``)
   * - ``gf_engine`` (A0)
     - **SIGNOFF PASS** (26 passed)
     - **SIGNOFF PASS** (28 passed, lock and record among them)
   * - ``gf_engine_b0``
     - **SIGNOFF PASS** (27 passed)
     - **SIGNOFF PASS** (29 passed, lock and record among them)
   * - ``pequin_ece`` (A0)
     - SIGNOFF OPEN (27 passed; open: goals, the interleaved order)
     - not run: an item is open
   * - ``pequin_ece_b0``
     - SIGNOFF OPEN (28 passed; open: goals, the interleaved order)
     - not run: an item is open

The engine is signed off at A0 and B0 and passes its release bars. Every
check of the top passes at A0 and B0 but one goal: the throughput with
fragments sent in interleaved order (26.37 against 32.0 bytes per cycle),
which is listed in ``signoff/pending`` with its cause. The command signs
off only a PASS, so **the top is not signed off**. Its verdict is OPEN on
that goal alone. The own checks all pass but the starting utilization
(49.38% against 52%), which stays listed after three trials on the 52%
outline. The die-area goal (28,143 against 28,200 um2) is met.
``runs/signoff.csv`` holds the figures that the run recorded.

.. list-table::
   :header-rows: 1

   * - level, stage
     - result
   * - ``gf_engine`` (A0), sign-off
     - **SIGNOFF PASS**: setup +9.8 ps, hold +9.7 ps, worst slew 114.8 ps,
       port skew 12.7 ps, IR drop 0.66%
   * - ``gf_engine_b0``, B0 ECO
     - 195 slew buffers, 76 cells resized, 57 of 10,723 instances moved
       (0.53%), no clock net routed again. Split of routed nets: 3 buffers,
       6 signal nets routed again
   * - ``gf_engine_b0``, sign-off
     - **SIGNOFF PASS**: setup +10.1 ps, hold +5.2 ps (10 ps uncertainty),
       worst slew 85.6 ps, IR drop 0.58%
   * - ``pequin_ece``, global route
     - no overflow after the first route, the retap or any repair. Setup
       -0.7 ps, hold +9.7 ps at FF, registers 367.1 to 432.1 ps at SS
       (65.0 ps), three pins over 120 ps (worst ``_22272_/A2``, 146.8 ps)
   * - ``pequin_ece``, detailed route
     - no marker at the 21st iteration
   * - ``pequin_ece``, post-route ECO
     - 642 cells changed, 1,153 signal nets and no clock net routed again,
       no marker at the 29th iteration, no pin over 120 ps
   * - ``pequin_ece`` (A0), sign-off
     - SIGNOFF OPEN: setup +5.4 ps, hold +9.8 ps at FF, port skew 30.4,
       24.8 and 31.7 ps at SS, TT and FF, clock slew 35.0 ps at TT, worst
       slew 116.8 ps, IR drop 1.23%, DRC (62 windows), LVS and routing
       clean, 166.3 mW. Open: the interleaved-order goal
   * - ``pequin_ece_b0``, B0 ECO
     - 1,573 slew buffers and 32 hold buffers, 120 cells resized, 109 of
       38,134 instances moved (0.29%), 2,838 signal nets and no clock net
       routed again. Split of routed nets: 29 buffers, 8 threshold swaps,
       59 signal nets and no clock net routed again
   * - ``pequin_ece_b0``, sign-off
     - SIGNOFF OPEN: setup +4.8 ps, hold +3.3 ps at FF (10 ps uncertainty),
       worst slew 86.5 ps, port skew 30.8, 26.1 and 32.9 ps, clock slew
       35.4 ps, IR drop 1.23%, DRC, LVS, routing and equivalence with A0
       pass. Open: the interleaved-order goal. A second draw of DRC windows
       (``--seed 2``) on both top layouts also passed
   * - own checks
     - flat timing +3.8 ps setup, +6.8 ps hold. SLVT 0.83% (B0 1.10%).
       Hold buffers 3.42% (B0 3.37%). IR sum 1.815% VDD, 1.884% VSS.
       Reset simulation. Scan shift of all 24 top chains and both engine
       chains. B0 moves (engine 57 of 10,723, top 109 of 38,134, no
       macro), SLVT and hold buffers at both levels. Hand-off SDC of both
       levels at A0 and B0 equal to the flow's constraints. Every own
       check refused its bad input. Utilization fails at 49.38% (listed)

The top's A0 layout is the one of the release run of 3f13b20 (the same
DEF), since the commits between them changed only the B0 stages, the
router's reports and the documents.

Pictures
~~~~~~~~

The routed top level at A0 (334.08 by 84.24 um) shows the west column of
ports, two engines, the hub with the coefficient memory and the two
descriptor queues, and two more engines. It is ``build/pequin_ece/final.png``
of the release run of 3f13b20, and the release run of 09a31fa wrote the
same DEF.

.. list-table::
   :header-rows: 1

   * - picture
     - run
   * - ``doc/images/pequin_ece_final_3f13b20.png`` (top, A0)
     - release run of 3f13b20 (the same DEF as 09a31fa)
   * - ``doc/images/pequin_ece_b0_final_09a31fa.png`` (top, B0)
     - release run of 09a31fa
   * - ``doc/images/gf_engine_final.png`` (engine, A0)
     - release run of 09a31fa
   * - ``doc/images/gf_engine_b0_final.png`` (engine, B0)
     - release run of 09a31fa
   * - ``doc/images/pequin_ece_global_route_3f13b20.png`` (congestion map
       of the top's global route)
     - release run of 3f13b20
   * - ``doc/images/pequin_ece_final.png`` (top, A0)
     - release 1.0

Targets at release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Figures are from the release run of 09a31fa, release 1.1 (a ``make
signoff`` of that commit from a fresh clone with an empty build folder).
Top figures rest on the memories' typical-only views and on the engine's
timing model, so they are estimates. Bench figures are from the sign-off
bench. At release 1.1 the interleaved-order goal was the project's own
(design review, S3), held in both top configurations.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - A0
     - B0
     - run
   * - sustained throughput, 16+4 workload
     - at least 32.0 bytes per cycle
     - 32.00
     - same RTL
     - bench ``+test=workload``
   * - ingress to banks, no contention
     - at most 9 cycles
     - 9
     - same RTL
     - bench ``+test=latency``
   * - interleaved fragment order
     - 32.0 (design review, S3)
     - 26.37, open
     - same RTL
     - bench ``+test=interleaved``
   * - lockstep start
     - printed only
     - 27.12
     - same RTL
     - bench ``+test=lockstep``
   * - coverage, lines and branches
     - at least 90%
     - engine 100% and 100%, top 100% and 100% with one exclusion
     - same RTL
     - sign-off coverage
   * - bench mutants
     - 26 of 30, 14 of 20
     - engine 27 of 30 and 17 of 20, top 28 of 30 and 17 of 20
     - same RTL
     - sign-off mutants
   * - engine setup, hold
     - at least 0
     - +9.8 ps (func, SS), +9.7 ps (func, FF, 5 ps)
     - +10.1 ps, +5.2 ps (10 ps)
     - engine sign-off
   * - engine max transition
     - 120 ps A0, 90 ps B0
     - worst 114.8 ps
     - worst 85.6 ps
     - engine sign-off
   * - engine IR drop
     - at most 1.0%
     - 0.66% (VSS), 0.58% (VDD)
     - 0.58% (VDD), 0.55% (VSS)
     - engine sign-off
   * - engine DRC, LVS, routing
     - clean
     - clean, 0 router markers
     - clean
     - engine sign-off
   * - engine power, top workload
     - printed only
     - 33.6 mW
     - 33.6 mW
     - engine sign-off
   * - top setup
     - at least 0
     - +5.4 ps (func, SS)
     - +4.8 ps (func, SS)
     - top sign-off
   * - top hold
     - at least 0
     - +9.8 ps (func, FF, 5 ps)
     - +3.3 ps (func, FF, 10 ps)
     - top sign-off
   * - top max transition
     - 120 ps A0, 90 ps B0
     - none over, worst 116.8 ps
     - none over, worst 86.5 ps
     - top sign-off
   * - top port skew
     - at most 47.15 ps at each corner
     - 30.4 ps (SS), 24.8 ps (TT), 31.7 ps (FF)
     - 30.8, 26.1 and 32.9 ps
     - top sign-off
   * - top clock slew
     - at most 60 ps at TT
     - 35.0 ps
     - 35.4 ps
     - top sign-off
   * - top routing
     - no marker, signal layers M2 to M7
     - no marker, no short or open
     - no marker
     - top sign-off
   * - top DRC and LVS
     - clean
     - clean on the 62 windows drawn and on 62 more of a second draw
       (``--seed 2``), LVS clean
     - same
     - top sign-off, ``signoff run --only drc --seed 2``
   * - top IR drop
     - at most 2.0%
     - 1.23% VDD, 1.23% VSS
     - 1.23% VDD, 1.23% VSS
     - top sign-off
   * - summed IR drop, top and engine
     - at most 3% per rail
     - 1.82% VDD, 1.88% VSS
     - not run
     - ``make check_ir_sum``
   * - flat timing, both levels with SPEF
     - at least 0
     - setup +3.8 ps, hold +6.8 ps
     - not run
     - ``make check_flat_timing``
   * - SLVT share of cells
     - at most 32%
     - 0.83% of 75,557 cells (top 1.10%, engine 0.58%)
     - 1.10% of 77,983 cells (top 1.62%, engine 0.63%)
     - ``make check_slvt``, ``b0_checks``
   * - hold buffers
     - at most 10% of cell area
     - 3.42% of the block (top 5.12%, engine 1.53%)
     - 3.37% (top 5.02%, engine 1.50%)
     - ``make check_hold_buffers``, ``b0_checks``
   * - instances moved by the B0 ECO
     - at most 3%
     -
     - engine 57 of 10,723 (0.53%), top 109 of 38,134 (0.29%), no macro
     - ``b0_checks``
   * - B0 netlist against A0
     - equivalent
     -
     - engine proved, top proved
     - B0 sign-off (equiv)
   * - starting utilization
     - 52%
     - 49.38% (top core), open
     - same
     - ``make check_utilization``
   * - top die area (goal)
     - at most 28,200 um2
     - 28,143 um2
     - same
     - top sign-off (goals)
   * - reset simulation
     - no control output unknown
     - all 8 known over 230 cycles, core reset at 16 cycles
     - same RTL
     - ``make check_reset_sim``
   * - scan shift and capture
     - every chain loaded, captured and unloaded
     - 24 chains of the top and 2 of the engine pass
     - not run on the B0 netlist
     - ``make check_scan_shift_*``
   * - hand-off SDC against the flow's constraints
     - equal slacks
     - engine equal (9.799 ps setup, 9.698 ps hold), top equal (5.443 ps,
       9.775 ps)
     - engine equal (10.149 ps, 5.164 ps), top equal (4.803 ps, 3.305 ps)
     - ``make check_handoff_sdc``
   * - own checks on bad inputs
     - each refused
     - every case refused (``check_cases``, ``check_scan_shift_case``,
       ``b0_cases``, ``check_handoff_sdc_case``)
     - same
     - ``make signoff``
   * - cells at synthesis, estimate
     - about 62,500 with E = 4 (design plan, Sizing)
     - 23,142 top and 7,948 an engine at synthesis, 54,923 logic cells of
       both levels
     - same
     - top sign-off (size, levels)

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan, the engine's outline, the clock tree flow, the repairs, the
top's grid and global route, the B0 ECO and part of the RTL changed
between release 1.0 (829fc69) and release 1.1 (09a31fa):

- **Floorplan from budget tables.** ``flow/floorplan_budget.py`` computes
  the area that each region must hold and the nets that cross each face of
  the engines and the hub (design plan, section Floorplan). The outline is
  334.08 by 84.24 um (28,143 um2, within the 28,200 um2 goal), with a
  6.5 um west column, a 105.2 um hub and channels of 11.34 um (south) and
  11.88 um (north). Three trials at 52% utilization overflowed, so the
  block starts at 49.4%.
- **Global route.** The top's global router now takes half the engine's
  layer adjustments (M2 0.25, M3 0.15, M4 to M6 0.10). At the engine's
  amounts the top's route had no overflow only by sending 1,403 nets round
  long detours, which made the gather banks' clock late, the registers'
  arrival spread over 120 ps and 303 pins miss the slew limit, while the
  detailed route needed only 7 iterations (run record
  top-global-route-adjustments). The release run of 09a31fa ended its
  global route stage with no overflow after any repair, setup at -0.7 ps,
  hold at +9.7 ps at FF, the registers within 65.0 ps of each other
  (367.1 to 432.1 ps at SS) and three pins over 120 ps (worst 146.8 ps),
  which the post-route ECO repaired.
- **Clock tree.** The flow balances the built tree at the clock tree stage,
  putting a BUFx2 in front of subtrees whose registers all arrive early,
  until every register is within about 50 ps of the latest. Each clock
  port drives only a root buffer beside it, engine feeds over 50 um get a
  repeater, and clock nets over 60 um are buffered before the balance (run
  record top-global-route-closure). The west column's leaves get a feed of
  their own from a tap at the registers' mean arrival (run record
  top-port-skew). In the release run of 09a31fa the top's port skew read
  30.4, 24.8 and 31.7 ps at SS, TT and FF at A0 (45.7, 47.8 and 48.9 ps in
  the release run of fad3383) and 30.8, 26.1 and 32.9 ps at B0.
- **Top grid.** The M8 and M9 straps are 0.6 um wide every 6.48 um (1.2 um
  every 12.96 um before), so that the pads of the stacked vias stay within
  the deck's 640 nm width of M6 and M7. Those pads were the M6 and M7
  width markers of the release run of 2c4bcd5. Rebuilt on a routed top,
  the grid's static drop fell from 2.34% to 1.62% on VDD (run record
  top-grid-pads). No cell may stand in the gap between the two queues,
  where a clock buffer had 2.26% of drop.
- **Repair at the global route and post-route ECO.** The top repairs
  slew, setup and hold on its global route, reading the routed estimate
  back from a SPEF file, with ``scan_mode`` buffered. The A0 ECO of both
  levels routes again only the nets whose pins changed, and retries a net
  that loses a pin's access (DRT-1231) up to five times (run records
  post-route-eco-incremental and top-global-route-closure).
- **B0 ECO.** Nets still over 85.5 ps after the B0 ECO's route are split
  on their routed wires, with a buffer at the placeable point nearest the
  middle of the path to the farthest pin over. The ECO and the split route
  the touched nets globally on their own, once their wires are destroyed,
  because the router's incremental mode had counted the destroyed wires'
  tracks as used and sent short nets of the hub's south rows round by the
  die's north edge. The split runs at both levels, and swaps the cells of
  setup paths within 2 ps to a faster threshold. A B0 session reads the
  LVT flops as well, so that a flop whose own output is over the limit can
  be swapped. In the release run of 09a31fa the top's B0 read no pin over
  90 ps (worst 86.5 ps), setup +4.8 ps and hold +3.3 ps at FF, where the
  release run of 3f13b20, with the ECO before these changes, had 439 pins
  over (worst 422.1 ps) and setup at -37.2 ps (run record top-b0-eco).
- **Hand-off SDC in shift mode.** The 249.2 ps of extra setup slack came
  from a ``set_max_delay`` path to an output, where OpenSTA leaves out the
  reference register's arrival that the generator had credited (run
  record handoff-sdc-shift).
- **Narrower engine.** The engine is 55.296 um wide (69.0% at synthesis)
  and signed off at A0 in the release runs of 2c4bcd5, fad3383, 3f13b20
  and 09a31fa.
- **Clock gates on the beat-wide registers** (top logic 4,702.5 to
  3,860.6 um2 at synthesis) and **engine chains gated by** ``scan_mode``
  (design plan, section RTL freeze).

Release runs before release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of 3f13b20 built the same A0 top as release 1.1 and
signed off the engine at A0 and B0. Its top B0, with the ECO that a76efc3
replaced, left 439 pins over 90 ps and setup at -37.2 ps, and both top
verdicts printed FAIL on stale pending rows (run record top-b0-eco).

The release run of fad3383 (before the west column's direct feed and the
engine's split of routed nets) had printed port skew of 47.8 ps at TT and
48.9 ps at FF at A0, and 355 pins over 90 ps with setup at -31.8 ps at B0
(run records top-port-skew and top-b0-eco).

The release run of 2c4bcd5, on the earlier 82.08 um outline, had 96 tracks
of overflow at the global route, 24,412 router markers after its ECO, and
a top that failed IR drop and left slack (-44.1 ps), 384 slew pins, LVS
and DRC open. Its B0 ECO stopped on DRT-1231 (run record
top-global-route-closure).

Closed at release 1.1
~~~~~~~~~~~~~~~~~~~~~

- The engine from RTL to GDS and hand-off views, signed off at A0 and B0
  with its release bars passed, in release 1.0 and, as the narrower engine
  with the split of routed nets, in release 1.1.
- The top's global route on the committed outline: no overflow after any
  repair, setup within 1 ps of 0, hold positive and the registers within
  65.0 ps, in the clean builds of 09a31fa and e555c00, and since e555c00
  no pin over 120 ps at the end of the stage (Since release 1.1).
- The top's detailed route and post-route ECO in release 1.1: no marker,
  only the touched nets routed again (1,153 signal nets, no clock net),
  setup +5.4 ps and hold +9.8 ps at sign-off, no pin over 120 ps, and
  routing, DRC, LVS, IR drop, clock slew and flat timing passing.
- The top's port skew at A0 and B0: 30.4, 24.8 and 31.7 ps at A0 and 30.8,
  26.1 and 32.9 ps at B0 at SS, TT and FF with the west column's direct
  feed (release 1.1, run record top-port-skew).
- The top's B0 in release 1.1: every check of the B0 sign-off passes but
  the interleaved-order goal, among them setup (+4.8 ps), hold (+3.3 ps at
  FF with 10 ps), slew (worst 86.5 ps), equivalence with A0, LVS and DRC.
  109 of 38,134 instances moved, and no clock net was routed again (run
  record top-b0-eco).
- The top's structure from the data flow: the descriptor queues and the
  credit arbiter in the hub behind a registered link, a registered core
  reset tree, the engines' scan chains from port to port as in the RTL
  (rtl and equiv pass), and the APB bridge's core half beside the
  coefficient memory (run records top-structure, core-reset-tree,
  top-closure-b).
- The top's power grid, its IR drop and the M6 and M7 width rules at the
  grid's via pads (run records top-ir-drop and top-grid-pads).
- The B0 stepping at both levels as a scripted ECO on a copy of each A0
  database that keeps the A0 wires of every net that it does not change,
  with its counts and names of added and moved instances (run records
  engine-b0-eco and top-b0-eco).
- Hand-off views of A0 and B0 at both levels, the hand-off SDC of each mode
  and corner checked against the flow's constraints, and the integration
  notes.
- The scan check's load, capture and unload, and the engine's directed
  bench.

Known weaknesses
~~~~~~~~~~~~~~~~

- The A0 and B0 ECOs route again only the nets whose pins changed, but the
  detailed router still reroutes some untouched nets to clear its markers
  (25 on the engine, 13 of them clock nets with the builder's rule, and 23
  of the same nets when the unchanged engine is routed again), so neither
  layout keeps every A0 wire. The touched-net list has no check that fails
  on its own. With a touched net's old wires kept on purpose, the router
  reconnected them and the routing check passed (run record
  post-route-eco-incremental).
- The top's global route moves from one incremental route to the next.
  Each repair at the global route ends with an incremental route of the
  touched nets, which can send other nets round new detours. Release 1.1
  ended the stage with three pins over 120 ps. The rounds of e555c00
  cleared them in its clean build after four rounds, but on trial pinx's
  placement one output buffer's net stayed over the limit through all six
  rounds, as in trial grloop on the build of fad3383 (run record
  top-global-route-adjustments). Run record global-route-slew-rounds later
  found the cause (each round's repeater put back beside its driver) and
  fixed the stage.
- The far-sink step of the clock tree stage finds the leaf buffers by the
  names that the tree builder gives them (``clkbuf_leaf_<n>_<root>``), and
  moves a register only within one root's leaves. In trial pinx2 the
  latest register stood in the west column (458.7 ps against a mean of
  418.0 ps on the global route), and its port skew was not measured.
- The top's clock leaf nets (757 nets, 13.1 mm of wire) run on M2 to M4,
  while the settings give the clock M6 and M7. The 185 trunk nets have 83%
  of their wire on M6 and M7 (design plan, Clock tree, and a reading of the
  routed database of release 1.1).
- The top's B0 sign-off does not keep placement, because its ECO moves
  cells (109 in release 1.1), and the own move check stands in (no macro
  moved). The engine's B0 configuration keeps placement with the 57 cells
  that its ECO moves named as exceptions, which ties it to that ECO's
  result, so a changed ECO needs a new list.
- In the top's B0 split of release 1.1 the detailed route stopped on a pin
  without access (DRT-1231) at 236 markers, and its retry, after the
  failing net was routed again, reported the same 236 markers from its 4th
  iteration to its last (the 65th), while sign-off's routing check (the
  router's own rules, tile by tile) and LVS found no violation, short or
  open in the stage's layout. The retry seems to count the aborted
  attempt's markers. This was read from the logs and not tested. Run
  record top-b0-split-retry later showed it from the stage's own reports
  and databases (a tool weakness).
- The A0 post-route ECO still routes its touched nets in the global
  router's incremental mode, which counts the destroyed wires' tracks as
  used. In the A0 layout of fad3383, 43 nets had over 40 um of detour (a
  DEF reading, not a flow report). Its slews pass at A0 (worst 116.8 ps in
  release 1.1).
- The split places its buffer at the middle of the path, so a weak driver
  can stay over the limit. Moving the buffer toward the driver was undone
  by legalization in a full region (trial b0gr). A flop then relies on the
  LVT swap, and a flop already at LVT has no further step.
- The B0 ECO swaps flops to LVT where their outputs stay over the slew
  limit, although the A0 design keeps all flops at RVT. Hold is not
  repaired after the swaps. Sign-off's hold group judges it (+3.3 ps at FF
  in release 1.1, the thinnest hold margin of the four configurations).
- The global route's overflow of the top changes by hundreds of tracks with
  small changes of placement (191 to 1,492 in the trials), so one trial's
  figure does not carry over to the next build. Trial C1, with a hub 2.3 um
  wider than C2's, overflowed by 152 tracks where C2 had none, so the
  present outline is the smallest clean one of the trials, not a proven
  minimum, and a clean rebuild need not repeat its clean route (the build
  of dce76b5 from an empty folder left 86 tracks).
- The channel keep-outs of trials t2 to A4a left the two south channels
  beside the gather banks open by a fault in the script. The present flow
  leaves them open on purpose, since keeping them out made the hub's
  placement diverge or overflow, but the clean trials t2, t3 and C2 all
  ran with them open, and the budget tables count those channels as the
  banks' only.
- The budget tables assign a gate to the unit of the registers that it
  reaches first, and give each unit one region, so they show where the
  placement should put the logic, not where it does. Only the trials'
  global routes check them.
- The bench measures the ingress-to-bank latency through the drain, which
  the engine holds until the last word of the beat is written.
- The bench's port checks do not see a skew of one cycle between a port's
  reset and the reset of the unit behind it (run record core-reset-tree).
  An assertion on the reset copies covers the tree in the top, but not the
  engine's own input register, which stands in for the second copy of
  each engine branch.
- Six engine mutants survive the engine's directed bench. They change reset
  values of the product register and the request queue that no port can
  show (run record engine-directed-bench). At a release only the top bench
  counts, which gives the engine 26 of 30 and 16 of 20.
- The design's assertions are held off in the bench until the first reset
  is released and during a scan shift until the next reset, so a fault in
  those windows is not seen.
- The scan capture compares the unloaded bits with the D that each flop
  sees in the same run, not with a separate model. Captures of memory read
  data, which the run never writes, are unknown in Icarus and not compared.
  A flop order fault shows only where the swapped flops load or capture
  different bits, and the run uses one load pattern.
- The top's stitch reads the engine's chain lengths from the engine's
  report. The scan shift simulation fails if they disagree.
- The B0 scripts (``eco/timing.tcl``, used by the B0 ECO and its split)
  repeat the A0 ECO stage's extraction and report procedures, and the
  split repeats the ECOs' locked legalization, rather than sharing them.
  They share the record of each net's pins, the search for touched nets
  and the ECO route (``flow/eco_nets.tcl``).
- The clock tree is built to the 120 ps slew limit of A0, while B0 keeps
  the A0 tree and allows 90 ps (design review, F5).

Release 1.0
-----------

Release 1.0 is commit 829fc69. Its figures come from one ``make signoff``
of that commit in a fresh clone with an empty build folder, run on
2026-12-26: both levels from RTL to GDS and hand-off views, the B0 ECO of
each level on a copy of its A0 database, ``signoff run`` of the four
configurations in both modes at every corner, and the own checks with
their bad inputs. The run took 3 h 54 min on 15 cores and exited with an
error, because the top fails.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - release bars (``signoff run --release``)
   * - ``gf_engine`` (A0)
     - **SIGNOFF PASS**
     - **SIGNOFF PASS**
   * - ``gf_engine_b0``
     - **SIGNOFF PASS**
     - **SIGNOFF PASS**
   * - ``pequin_ece`` (A0)
     - SIGNOFF FAIL: lvs fails. Slack, clocks, electrical, routing, DRC and
       goals open (21 passed)
     - not run: items stay open
   * - ``pequin_ece_b0``
     - SIGNOFF FAIL: lvs fails. Slack, clocks, electrical, routing, DRC and
       goals open (22 passed)
     - not run: items stay open

The engine is signed off at A0 and B0 and passes its release bars. **The
top is not signed off.** Every item that it failed was listed in
``signoff/pending`` with its best figure, its cause and the attempts made,
and the top's release bars stayed open for the same items. The release run
read the pending rows of the build before it, so it printed the top's
verdicts as FAIL, with LVS and the B0 configuration's items not yet
listed. The rows were then brought up to this run's items.
``runs/signoff.csv`` held the figures that the run recorded.

After the release commit, the engine's B0 configuration keeps placement
with the 14 cells that its ECO resized as exceptions, and the ``tool:``
row that said the frozen check could not keep the macros is gone. The
frozen check with that configuration passed on the release build
(``signoff run --only frozen``).

The routed top of release 1.0 is ``doc/images/pequin_ece_final.png``.
