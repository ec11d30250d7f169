Clean build with the held lanes
===============================

We ran ``make signoff`` of d3d63f6 (the held lanes, the engine's new
floorplan target, the global route's repeater move and the A0 split stage)
from a fresh clone with an empty build folder, from 18:20, at four threads
for the engine and eight for the top. A first build of 141e39d, started at
17:26, was stopped at the top's detailed route to take the split stage in.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - failed or open
     - setup at SS, hold at FF (ps)
     - worst slew (ps)
   * - ``gf_engine``
     - SIGNOFF OPEN (24 passed)
     - coverage and mutants (listed: two runs of the locked engine bench)
     - +9.1, +9.7
     - 109.8
   * - ``gf_engine_b0``
     - SIGNOFF FAIL (25 passed)
     - frozen (86 moved cells against the 57 named), routing (2 markers)
     - +8.0, +4.7
     - 86.5
   * - ``pequin_ece``
     - SIGNOFF OPEN (27 passed)
     - levels (the engine's report says OPEN)
     - +8.7, +10.0
     - 113.2
   * - ``pequin_ece_b0``
     - SIGNOFF FAIL (28 passed)
     - levels (the engine's B0 report says FAIL)
     - +7.5, +2.6
     - 86.0

Engine
------

The engine's stages repeated the trial of attempt 3b exactly, up to its
detailed route (clean at the 30th iteration). Its post-route ECO left no
pin over the limit, so the split stage copied the layout through. Sign-off
passed every group but coverage and mutants, which stop at the locked
engine bench's ``hold`` run (run record interleaved-held-lanes). Port skew
is 17.4 ps, clock slew 26.2 ps at TT, IR drop 0.58%, power 33.9 mW.

The engine's B0 ECO added 215 slew buffers and one hold buffer and resized
107 cells (195, 0 and 76 in release 1.1). Its detailed route did not
converge:

::

   1662 161 111 7 6 6 6 6 5 5 5 5 2 3 3 3 2 2 2 ... 2   (50 reports)
   b0_drc.rpt: 2 markers
           1  Metal Spacing on M4
           1  Short on M4
   fail rules/Short/M4: bank_write_data[255] and inst:banks[0].ram.macro at 8.822 26.652 um
   fail rules/Metal_Spacing/M4: bank_write_data[236] and inst:banks[0].ram.macro at 8.846 27.804 um

Both stand at bank 0's pin edge, where the A0 route's last markers stood
too, on nets that the held words' logic drives. At B0's 90 ps the repair
found 394 slew violations, against 340 in release 1.1: each bit of a
bank's write data now drives the macro pin and two held-word flops. Six of
the new slew buffers stood stacked at x = 9.61 um in the strip beside bank
0's pins. A trial that moved the repair's slew buffers off the pin-edge
strips before legalization (5 moved, on a copy of this build's engine, not
committed) still held 5 to 6 markers from the 10th to the 24th iteration,
all shorts of ``bank_write_data`` nets with the macro and the supply
straps on M4 at x = 8.5 to 8.9 um, so the buffers were not the cause. The
nets that the B0 repair touches at that pin edge find no clean access with
their neighbours' wires fixed, where the A0 route, which routes them all
together, converged. The fix is open.

The nets at fault show why they are long. ``bank_write_data[255]`` runs
from its XNOR at (1.13, 45.09) um, beside the two held-word flops that it
also drives (y = 43.5 to 44.3 um), down bank 0's pin edge to ``wdata_in[63]``;
``bank_write_data[236]`` and ``[252]`` likewise start at y = 44.8 um and
took B0 slew buffers at x = 9.61 um, y = 26.7 and 28.4 um. In release 1.1
each such XNOR drove the macro pin alone and stood near it. Keeping the
accumulate logic and the held words beside their bank's pin edge, or
repairing these nets to the B0 limit at A0, are the next things to try. The frozen check also
fails, because the B0 configuration names the 57 cells that release 1.1's
ECO moved, and this ECO moves 86 others. That list follows the ECO's
result and is written again once the routing is fixed.

Top
---

The top's global route came out as in the trial of attempt 3b (the same
clock tree database): no overflow, 22 pins over 120 ps before the first
round and none after the second, setup +3.6 ps, hold +10.1 ps. The
detailed route ended clean at the 8th iteration (11,940, 3,514, 3,224,
230, 58, 18, 18, 0). The post-route ECO took the 105 pins over the limit
on the routed extraction to 3, and the split stage put 6 buffers on those 3
nets, so the final layout has none:

::

   ECO: 632 cells new, resized or moved, 1111 nets touched
   split: 3 pins over the limit, 6 buffers on 3 nets over the limit less 5%
   slew/func/SS 0 pins over; worst wire21140/A 0.1132 ns (at most 0.12)
   goals: 32 (at least 32), 9 (at most 9), 32 (at least 32)

The top passes every check of its own, the interleaved-order goal
included (32.0 bytes per cycle), with setup +8.7 ps, hold +10.0 ps, port
skew 34.0, 36.3 and 38.2 ps at SS, TT and FF, clock slew 24.6 ps, IR drop
1.23% and 167.7 mW. Its one open item is the engine's OPEN verdict, which
the levels check carries up.

The top's B0 ECO added 1,475 slew buffers and 27 hold buffers, resized 188
cells and moved 158 of 37,333 instances (0.42%), and routed 2,785 signal
nets and no clock net again. Its split stage's route ended clean. The top's
B0 passes every check of its own, the interleaved goal included, with
setup +7.5 ps, hold +2.6 ps at FF (10 ps uncertainty), worst slew 86.0 ps
and port skew 37.6 ps. It fails only on levels, which reads the engine's
B0 FAIL.

The own checks pass but the listed utilization, now 50.75% of the top's
core at synthesis (engine alone 72.00%): flat timing +9.3 ps setup and
+7.6 ps hold, SLVT 0.61%, hold buffers 3.29%, summed IR drop 1.807% VDD
and 1.769% VSS, the reset simulation, the B0 moves (engine 92 of 11,286,
top 158 of 37,333) and the hand-off SDC of both levels, and every own
check refused its bad input.

Not checked
-----------

``signoff run --release`` was not run, since no configuration is free of
open or failed items. The engine's B0 routing is not fixed.
