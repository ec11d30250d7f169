Top B0 timing ECO, first trial
==============================

The top's B0 revision runs the engine's B0 scripts (eco/) with
``LEVEL=pequin_ece`` on a copy of the top's routed A0 build of commit
30a633f, with the engine's B0 views (``build/gf_engine_b0``) in place of
its A0 views. The trial was a test of the scripts, with three detailed
routing iterations (``ROUTE_ITERATIONS=3``) and A0 left as it was
(``make LEVEL=pequin_ece ROUTE_ITERATIONS=3 -o finish -o b0_block_views
b0_handoff``). Its figures are not sign-off figures.

Starting point
--------------

Timed with the B0 constraints on the A0 extraction (``b0_before_*``), the
top misses all three targets:

::

   setup_wns_ps -305.2
   setup_tns_ps -120462.5
   hold_wns_FF_ps -31.2
   slew_violations 2218

Setup is the A0 miss (run record top-structure). Hold at FF is 10.4 ps worse
than A0's -20.8 ps, and 2,218 pins are over 90 ps.

Repair on the global route's estimate
-------------------------------------

The engine's ECO destroys every signal wire, routes the layout again
globally and repairs on that estimate. At the top the global route took
7 min 19 s and left 1,914 tracks of overflow. On its estimate setup read
-259.3 ps, hold -127.6 ps at FF and 2,500 pins over the slew limit.
``repair_design`` then had not finished its first pass after 11 minutes,
as at the A0 ECO stage, and the trial was stopped.

Repair on the A0 extraction
---------------------------

The B0 ECO now repairs a level that gives new nets the placement estimate
(``eco_new_nets placement``, the top) on the A0 extraction, as the top's
own ECO stage does, and routes globally once the new and resized cells are
legalized. The fill is removed before the estimate is set, because
removing it afterwards stopped the session (EST-0104). The engine keeps its
repair on the global route's estimate. Setup repair takes the level's
``setup_repair_options`` (the worst tenth of the failing endpoints at the
top).

Result
------

Figures of the stage's own reports, on eight threads. The stage read the
database and timed it in about 45 s, repaired and legalized in under 2
minutes, routed globally in 8 min 55 s (2,030 tracks of overflow) and in
detail in about 24 minutes (26,842 markers after the first iteration,
4,481 after the second, 350 after the third), and extracted in about
2 minutes, 38 minutes in all.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 layout, B0 constraints
     - after the route and extraction
     - after 390 threshold swaps
   * - setup WNS / TNS at SS (ps)
     - -305.2 / -120,462
     - -203.8 / -61,764
     - -198.6 / -59,432
   * - hold WNS at FF (ps)
     - -31.2
     - -100.1
     - -107.0
   * - hold WNS at SS (ps)
     - +6.4
     - -64.2
     - -70.8
   * - pins over 90 ps
     - 2,218
     - 1,113
     - 853
   * - cell area (um2)
     - 6,796.1
     - 7,003.9
     - 7,003.9

``reports/b0_changes.txt`` counts 752 hold buffers, 1,482 slew buffers, 17
setup buffers, 398 resized cells, 634 threshold swaps and 456 moved cells
(0.93% of the 49,281 placed instances of A0, fill aside), on 5,909 nets. Setup repair on the worst 168 of 1,683 failing endpoints
took the extraction's WNS from -268.3 to -146.3 ps before the new route.
Hold repair left -11.9 ps at FF on the extraction (RSZ-0064).

Hold got worse because the clock nets are routed again with every other
net. The worst hold path at FF (``context_next_beat[542]_reg`` to
``u_ingress_unit.step_context[3]_reg``, -107.0 ps) is captured through
``clkbuf_leaf_22_clock_root_regs``, whose stage reads 187.2 ps at FF on
the new wires. The next trial should keep the clock nets' wires, which the
engine's ECO also routes again, and route only the signal nets.

Sign-off groups
---------------

``signoff run signoff/pequin_ece_b0.toml -j 8 --only
lock,design,levels,slack,electrical,equiv,frozen,clocks`` on the trial:

::

   PASS  equiv        6 of 6 items passed
   PASS  design       14 of 14 items passed
   FAIL  frozen       clock_tree: 17 changes, clkbuf_0_u_context_table.contexts[*].state_clk BUFx12 R to SL
   FAIL  slack        setup/func/SS -198.5 ps (1,345 endpoints), hold/func/FF -107.0 ps (662 endpoints)
   FAIL  electrical   slew/func/SS 853 pins over, worst context_next_beat[79]_reg/CLK 467.2 ps
   FAIL  clocks       port skew 124.0 ps at SS (at most 47.2), clock slew 459.8 ps at TT
   FAIL  levels       the engine's B0 report predates RTL commits after 30a633f

The stage set dont_touch on the clock nets by name, and 400 names with
escaped brackets matched nothing (STA-0361), so repair swapped 17 clock
buffers of the context table's gates. The clock nets must be taken by
object, not by name.

Not run
-------

The stages after the swaps (finish, GDS, netlist, abstracts and hand-off
views) except finish, GDS and netlist did not run, and bench, power, routing,
DRC and the other sign-off groups were not run. A trial with three detailed-route
iterations cannot pass routing or DRC. The move check, the SLVT and
hold-buffer checks of the top with its B0 engines and the hand-off SDC
check of the B0 revision have not run. The engine's B0 has not been built
again with the changed scripts, whose engine path is unchanged.

After the trial
---------------

The ECO now sets the clock nets dont_touch on the database, and the slew
swaps skip a driver whose net is a clock net by the net's type. The
engine's B0 was built again with that script in the working build folder:
the same 223 slew buffers, 37 resized cells, 13 threshold swaps and 14
moved instances as before, and +7.6 ps of hold at FF and +14.8 ps of setup
at SS in the stage's final report. The clock nets are still routed again
with the signal nets at both levels.

Release build
-------------

The release build of commit 829fc69 ran the top's B0 on its own A0
database, with 10 detailed-route iterations, on eight threads. The ECO
stage took 42 minutes: the global route of every signal net and the clock
ended with 2,140 tracks of overflow, and the detailed route with 155
markers. ``reports/b0_changes.txt``:

::

   kind count
   hold_buffer 162
   slew_buffer 1470
   setup_buffer 7
   resized 267
   vt_swap 460
   moved 183
   nets_touched 4232

.. list-table::
   :header-rows: 1

   * - figure (stage reports)
     - A0 final, B0 constraints
     - B0 final
   * - setup WNS / TNS at SS (ps)
     - -197.8 / -10,601
     - -219.9 / -143,405
   * - hold WNS at FF (ps)
     - -6.5
     - -153.8 (TNS -44,475)
   * - hold WNS at SS (ps)
     - +5.9
     - -125.5
   * - pins over 90 ps
     - 1,976
     - 938
   * - register arrival at SS, min / mean / max (ps)
     - 462.4 / 535.0 / 729.4
     - 521.0 / 571.8 / 952.9
   * - cell area (um2)
     - 6,630.8
     - 6,791.5

The repairs themselves worked: hold repair found 170 endpoints on the A0
extraction and fixed them with 162 buffers, leaving none (no RSZ-0064),
and the slew misses fell by half. The new route of the clock nets undid the A0
clock. On A0 the post-route ECO routes the clock nets again along the
guides of the global route stage, where the engines and memories had been
hung at the routed taps. The B0 stage routes every net globally from
scratch, the clock among them, and the latest register moved from 729.4
to 952.9 ps, so the hold and setup paths between the hub and the engines
came back. The B0 stage must keep the A0 clock wires, or at least their
guides, and route only the signal nets.

Incremental B0 ECO in the release run of fad3383
------------------------------------------------

The B0 stage now starts the global router's incremental mode, repairs on
the A0 extraction, legalizes only new and resized cells, and routes again
only the nets whose pins changed, with the A0 ECO's retries on DRT-1231.
In the release run of fad3383 its change report gave:

.. list-table::
   :header-rows: 1

   * - kind
     - count
   * - slew buffers
     - 1,549
   * - hold buffers
     - 49
   * - resized
     - 125
   * - threshold swaps
     - 92
   * - moved (of 38,211)
     - 107
   * - signal nets routed again
     - 2,828
   * - clock nets routed again
     - 0
   * - nets routed again after DRT-1231
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - A0 layout, B0 constraints
     - B0 sign-off
   * - setup WNS at SS (ps)
     - +5.6
     - -31.8 (2 endpoints, ``egr_tready`` to the merge unit's output gate)
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - +4.2
     - +1.5
   * - pins over 90 ps at SS
     - 1,142
     - 355 (worst ``wire27669/A``, 515.6 ps)
   * - latest register at SS (ps)
     - 453.5
     - 465.6
   * - port skew at FF (ps)
     - 48.9
     - 55.4

The clock nets kept their wires and hold now passes. The remaining slew
misses are on nets that the repairs created or split and judged on the
placement estimate, as on the engine before its split stage (run record
engine-b0-eco); the split is switched off at the top, where it has not
been tried. The latest register moved 12 ps later without a clock net
routed again; which change on the clock path did that was not read.
Routing, DRC, LVS, IR drop (1.23%), equivalence and the own move, SLVT
and hold-buffer checks passed.

The engine's split of routed nets was tried at the top on a copy of that
run's B0 database (trial topsplit, four threads, the split's level switch
opened in the trial's copy only). It put 299 buffers on 239 nets over
85.5 ps and routed 522 signal nets again, with one DRT-1231 retry. The
detailed route then stood at 172 markers from its sixth iteration to its
64th (74 shorts, 43 end-of-line keep-outs, 31 spacings, on M2, M3 and M6 in
the hub), so the layout does not route clean. On its own estimate 102 pins
stayed over 90 ps (worst 260.3 ps at one of the new buffers) and setup
fell to -39.7 ps. The split stays off at the top.

Touched nets routed globally on their own (trials b0gr and b0eng)
-----------------------------------------------------------------

The 355 slew pins of the release run of fad3383 were read on its B0
layout. Its worst nets are short: ``_00837_`` joins
``u_merge_unit.gather_east[78]_reg/QN``, ``gather_east[75]_reg/SI`` and
the new buffer ``wire27669`` within 5 um of each other at y = 9.2 um, yet
its extraction holds 30.8 fF, and its wires climb on M5 from y = 9.3 to
75.9 um, cross 4.5 um on M6 at y = 77.0 um and come back down on M7. In
the A0 layout the same net ran 13 um on M3 and M4 at y = 9.2 um. Counting
each net's routed length against the half-perimeter of its cells, 277
nets of the B0 layout had more than 40 um of detour, against 43 in the
A0 layout of that run (a DEF reading of both, not a flow report).

The detours come from the global route. The stage began the router's
incremental mode before the repairs and ended it after the touched nets'
wires were destroyed. The router's last report gave M2 176,287 tracks of
resource, where a fresh route of the same layout after the wires were
destroyed gave 176,992 and the A0 stage's own route 329,157: the tracks of
the wires already in place are taken from the resource, those of the
destroyed wires too, so the hub's south rows had no horizontal track left
for the nets that had just given theirs up. A test on the A0 layout of
that run (128 of those nets' wires destroyed, a plain ``global_route``)
routed only the 128 nets without wires, in 5 s, and kept every other
net's wires.

The ECO stage (eco/eco.tcl) and the split stage (eco/split.tcl) now route
globally only once the touched nets' wires are destroyed, with a plain
``global_route``, which routes the nets without wires and leaves the
others as they are. Both write the touched nets' guides against their
pins (``reports/b0_guide_detours.txt`` and
``reports/b0_split_guide_detours.txt``). The split now runs at the top as
well. Trial b0gr ran both stages on the A0 database of the release run of
fad3383 (eight threads); trial b0eng the engine's from the same run (four
threads).

.. list-table::
   :header-rows: 1

   * - figure
     - release run of fad3383 (incremental mode)
     - trial b0gr (touched nets alone)
   * - touched nets routed again by the ECO stage
     - 2,828
     - 2,828
   * - global route wire length of those nets (um)
     - 85,292
     - 59,697
   * - nets whose guides exceed their pins' box by 20 / 40 um
     - not reported
     - 74 / 2
   * - pins over 90 ps after the ECO stage's route (own extraction)
     - 482 (worst 515.6 ps)
     - 48 (worst 153.4 ps)
   * - setup WNS after the ECO stage's route (ps)
     - -62.7
     - -5.8
   * - detailed route iterations of the ECO stage
     - 5
     - 32 (0 markers at the end; two M6 spacing markers from the 16th to
       the 28th)

With the touched nets' guides near their pins, the split of routed nets
now runs at the top as well. In trial b0gr it put 59 buffers on 56 nets
over 85.5 ps (two port nets, ``egr_tdata[75]`` and ``egr_tdata[29]``,
skipped), and routed 112 signal nets and no clock net again; none of
their guides exceeds its pins' box by 20 um, and the detailed route was
clean after five iterations (988, 49, 38, 13, 13, 0 markers). On the
split's own extraction 3 pins stayed over 90 ps, all on one net:
``u_ingress_unit.port_data[151]_reg/QN`` at 98.7 ps, a scan flop's output
that drives 4.1 fF of wire to a gate beside it and to the split buffer
10 um away. The flops come in RVT only, so no faster threshold is left
for it. A variant that put the first buffer of such a net 2 um from its
driver was tried: legalization moved the buffer back to the same place
(194 um against the 185 um asked), and the pin read 101.7 ps, so the
variant was dropped.

The route and the slew swaps left setup at -5.4 ps, on the path from the
input ``egr_tready`` to ``u_merge_unit.output_gate.latch_gate/ENA`` (seven
cells, the gate's setup 64.1 ps). The split stage now also swaps the cells
of each setup path within 2 ps of missing to a faster threshold, which
keeps the wires: 15 cells on 2 paths, and setup read +3.9 ps on the
stage's extraction, hold +2.3 ps at FF with 10 ps of uncertainty and
+18.4 ps at SS.

The engine in trial b0eng, from the A0 database of the same run: the ECO
stage's 497 touched nets had one guide over its pins' box by 20 um and
none by 40 um, its route left 3 pins over 90 ps, and the split needed 3
buffers and 6 nets routed again. The release run of 3f13b20, whose
engine A0 database is the same file, left 29 pins with the incremental
mode, and its split needed 23 buffers and 46 nets. Sign-off of that build
(``signoff run signoff/gf_engine_b0.toml`` with its own output folder):
every group passed but the record, whose wire length (61,061 um) differed
from the one recorded by the release run (62,735 um), since the trial was
not recorded; setup +10.1 ps, hold +5.2 ps at FF, worst slew 85.6 ps
(``drain_data[213]``).

Sign-off's groups on the B0 build of trial b0gr (``signoff run
signoff/pequin_ece_b0.toml --only slack,clocks,electrical,frozen,routing,equiv``
with its own output folder; the engine's B0 views and report are those of
the release run of fad3383):

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   OPEN  electrical   11 of 13 items passed
   FAIL  slack        42 of 43 items passed
   PASS  routing      6 of 6 items passed
   OPEN  clocks       13 of 16 items passed
   fail slew/func/SS: 3 pins over; worst split28309/A 0.09894 ns (at most 0.09)
   fail pending/*: nothing fails under the pending row pequin_ece_b0:slack: remove the row
   fail port_skew/func/FF/core_clk: 0.051358 ns (at most 0.04715)

.. list-table::
   :header-rows: 1

   * - figure
     - release run of fad3383, B0 sign-off
     - trial b0gr, B0 sign-off groups
   * - setup WNS at SS (ps)
     - -31.8
     - +3.6
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - +1.5
     - +2.3
   * - pins over 90 ps at SS / TT / FF
     - 355 / 188 / 128
     - 3 / 0 / 0 (worst 98.9 ps)
   * - port skew at SS / TT / FF (ps)
     - 54.2 / 54.9 / 55.4
     - 49.0 / 50.6 / 51.4
   * - cells added, resized, moved
     - 1,598 added, 107 moved
     - 1,657, 141, 107
   * - nets routed again (sign-off's count)
     - not read
     - 3,885
   * - router markers
     - 0
     - 0

Both trials start from the A0 databases of the release run of fad3383, so
the top's port skew is that of an A0 layout without the west column's
direct feed (48.9 ps at FF on A0). The bench, IR drop, DRC, LVS and the
own B0 checks were not run on either trial build. The one net over 90 ps
is left listed; no build from an empty folder has run the new stages.

The release run of 3f13b20 ran the B0 stages as they stood before this
change (incremental mode, no split at the top) on its own A0 database,
which has the west column's direct feed. Its B0 sign-off left 439 pins
over 90 ps at SS (worst ``wire27665/A``, 422.1 ps), setup at -37.2 ps on
5 endpoints (``egr_tready`` to the merge unit's output gate again) and
hold at +0.3 ps at FF; port skew passed (32.9, 28.1 and 35.1 ps), as did
routing, DRC, LVS, IR drop, equivalence and the own move, SLVT and
hold-buffer checks (109 of 38,134 instances moved).

Faster flops in the B0 session (trial b0gr, second split)
---------------------------------------------------------

The flops come from RVT only (design plan, Sizing), so the slew swaps had
no faster master for ``u_ingress_unit.port_data[151]_reg``. A B0 session
now reads the LVT flops as well (``b0_sequential_vt`` in the settings,
``::b0_revision`` set by eco/session.tcl and by the hand-off SDC check of
a B0 build), so that a flop whose own output stays over the limit can
take the next faster threshold: same footprint, same pins, same wires.
The A0 flow reads RVT flops only, as before. The split stage of trial
b0gr, run again from the same ECO database, swapped that flop to
``SDFHx1_ASAP7_75t_L`` with four logic cells, and the 15 setup swaps as
before. On the stage's extraction no pin was over 90 ps; sign-off's
groups (``--only slack,clocks,electrical,frozen,routing,equiv,lvs``, own
output folder):

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   FAIL  electrical   13 of 14 items passed
   FAIL  slack        42 of 43 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  clocks       13 of 16 items passed
   slew/func/SS: 0 pins over; worst wire21754/A 0.08786 ns (at most 0.09)
   setup/func/SS 0.003636 ns (at least 0), desc_valid to u_desc_port.next_data[48]_reg/D
   hold/func/FF 0.002321 ns (at least 0), u_desc_link.middle_push_data[27]_reg/QN to u_desc_link.middle_push_data[37]_reg/SI
   fail pending/*: nothing fails under the pending row pequin_ece_b0:electrical: remove the row
   fail pending/*: nothing fails under the pending row pequin_ece_b0:slack: remove the row

The electrical and slack groups failed only on their pending rows, which
nothing failed under; both rows are removed. The clocks group is open on
port skew (51.4 ps at FF), because this A0 database predates the west
column's direct feed; the release run of 3f13b20, with the feed, read
35.1 ps at B0. LVS passed with the LVT flop in the netlist. DRC, IR drop,
the bench and the own checks did not run on this build, and no build from
an empty folder has run the B0 stages as committed.

The B0 stages in the release run of 09a31fa
-------------------------------------------

The release run of 09a31fa (``make signoff`` from a fresh clone with an
empty build folder, release 1.1) ran the B0 stages as committed on an A0
database with the same DEF as the release run of 3f13b20. From
``build/pequin_ece_b0/reports/b0_changes.txt`` and ``b0_split.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - nets routed again
   * - B0 ECO
     - 1,573 slew buffers, 32 hold buffers, 120 resized, 1 threshold swap, 109 instances moved
     - 2,838 signal nets, no clock net
   * - split of routed nets
     - 29 split buffers, 2 threshold swaps for slew, 6 for one setup path
     - 59 signal nets (one of them again after DRT-1231), no clock net

The ECO's route ended clean at its 14th iteration. The split's first
route stopped on ``u_merge_unit.buffer_data[2008]_reg/SE`` without an
access point (DRT-1231) at 236 markers; its retry reported the same 236
markers from its 4th iteration to its last, while the sign-off's routing
check, which runs the router's rules tile by tile on the final layout,
and LVS found none. The 236 are the aborted attempt's markers and are
not in the layout (run record top-b0-split-retry). The split stage
ended with no pin over the limit and setup at -0.1 ps on the routed
estimate before its setup swaps (one path, six cells); the final
summary, on the extracted layout, reads +3.8 ps. Sign-off of ``pequin_ece_b0``:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        3 of 4 items passed
   SIGNOFF OPEN pequin_ece_b0 (not signed off): 28 passed; open: goals

with setup +4.8 ps at SS, hold +3.3 ps at FF (10 ps uncertainty), worst
slew 86.5 ps (``egr_tdata[75]``), port skew 30.8, 26.1 and 32.9 ps at SS,
TT and FF, and IR drop 1.23%. The own B0 checks: 109 of 38,134 instances
moved (0.29%, no macro), 1.10% SLVT, hold buffers 3.37% of cell area, and
the hand-off SDC of every mode and corner equal to the flow's constraints
(4.803 ps setup, 3.305 ps hold).
