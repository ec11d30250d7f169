Top channel fix: M7 over the engines, gather register, wider outline
=====================================================================

The top's global route did not converge on the first floorplan (run record
top-global-route). Three causes were found on the placed and clock-tree
databases, each with a global route of no congestion iterations (about
15 s), and fixed in turn.

M7 over the engines
-------------------

The congestion report put vertical overflow over the two west engines,
where the engines' abstract blocks M1 to M6 and M7 should be free:

::

   violation type: Vertical congestion
        srcs: net:net18980 net:net18973
        comment: capacity:0 usage:2 overflow:2
        bbox = (74.1000, 43.8900) - (74.6700, 44.4600) on Layer -

The router's resource table gave M7 332,462 tracks, about the same share of
the die as M6, which the engines do block. Read from a DEF of the placed top
with the same LEFs, M7 stayed at 332,462 when the M6 obstruction was taken
out of the engine's abstract, rose to 741,752, and with the routing layers
set to M2 to M8 it was 516,035 with the abstract unchanged. The router thus
takes its top layer away over a block whose obstructions reach the layer
below. The global route now runs up to M8 with M8 at zero capacity (M8
carries only power), and detailed routing stops at M7.

Gather register
---------------

Most of the remaining overflow lay in the south channel beside the inner
engines. Tracing the nets there found repeater chains from all four engines'
drain pins to one OR4 a bit in front of the gather register, placed at the
hub or even under engine 1:

::

   _42350_ OR4x1_ASAP7_75t_L at (136.512,9.72)
      A <- g_engine\[3\].u_engine (268.128,11.88) after 3 bufs
      B <- g_engine\[2\].u_engine (205.248,11.88) after 2 bufs
      C <- g_engine\[0\].u_engine (23.232,11.88) after 2 bufs
      D <- g_engine\[1\].u_engine (86.112,11.88) after 1 bufs

So 512 and more drain wires ran beside each inner engine. The gather register
is now split into a west and an east half (commit 1be7eee, same value in the
same cycle, bench figures and mutant scores unchanged), and each half is
fixed under the drain pins of its inner engine before global placement.

Clock root net
--------------

On the clock-tree database single cells showed 200 tracks of overflow from
one net, ``net23016`` (the clock trunk from the port to the root buffer),
which carried the clock builder's rule of doubled spacing. The router also
reported ``GRT-0273 Disabled NDR (to reduce congestion)`` on it and restarted
its extra iterations. The top's clock nets now keep the default rule.

Outline
-------

With the three fixes the first outline (331.56 by 83.70 um) still
overflowed in both channels beside the hub, where the placer spreads the
hub's logic (about 4,100 um2 in 3,950 um2 of free hub). Two wider outlines
were tried, each from floorplan to global placement and a global route with
the fixes, in scratch folders:

.. list-table::
   :header-rows: 1

   * - outline (um)
     - hub (um)
     - channels (um)
     - utilization at synthesis
     - overflow, no iterations
     - overflow, 20 iterations
   * - 331.56 x 83.70
     - 56.28
     - 11.34
     - 52.2%
     - 24,458
     - 20,117
   * - 355.75 x 88.56
     - 80.47
     - 13.77
     - 45.9%
     - 9,352
     - 1,098
   * - 371.74 x 92.34
     - 96.46
     - 15.66
     - 42.1%
     - 10,366
     - not run

With no iterations both wider outlines keep a band of overflow straight
across the west engines, from the nets between the west column and the hub,
which the iterations move into the channels. The middle outline, 4.02:1, is
taken. It misses the starting utilization of 52% (45.9% with the synthesis of that run, 46.4% with the final one), which is listed as
open; holding 52% with four hardened engines needs either a denser engine or
horizontal tracks over the engines, both changes of the partition.

Staging registers
-----------------

On the wider outline the flow's global route (20 iterations, clock-tree
database) still ended with 11,460 tracks of overflow, nearly all of it
horizontal over engine 1 beside the hub's west edge. The nets there ran
from buffers in the hub to logic in the north channel over the west
engines. A trace back from ``word_data[5]`` of engine 0 found the word
select's eight inputs in the hub:

::

   word_data[5] <- stage_data[0][5] [0][69] [0][133] [0][197] [0][261]
                   [0][325] [0][389] [0][453]

The placer had left the staging entries in the hub and taken the word
selects to the engines, so both entries of both west engines (1,024 wires)
crossed the north channel at the hub's west edge.

A run with each engine's entries and coefficients (576 flops) fixed in a
band of 24 rows over its word pins (commit 921f014, together with the
engine chains' head and tail) met setup after the clock tree (+6.9 ps, from
-55.1 ps) and moved about 1,300 um2 out of the hub, but its global route
diverged:

::

   M6              339201        189658           55.91%            29 /  3 / 56650
   M7              620302        193131           31.13%             5 /  9 / 20611
   Total          2489589       1358299           54.56%            77 / 37 / 113545

With the 256-bit beat carried to every engine and the banks' own wiring,
the north channel over the west engines was full, and the router's
iterations sent nets down over the engines on M7 and along the south
channel, where the engines leave no horizontal tracks. The banks of the
staging entries were taken out again; the gather halves and the scan heads
and tails stay.

Global route and repair
-----------------------

Without the staging banks the global route ends with 12,785 tracks of
overflow after its 20 iterations, again over engine 1 beside the hub's west
edge (M6 10,474). On that estimate the top read -881 ps of setup (TNS
-502,811 ps), against +9.9 ps after the clock tree and -32 ps on a global
route with no iterations, because the iterations detour the overflowing
nets. Repair on it ran for over ten minutes without finishing its first
pass and was stopped. Hold repair alone then started from -499.8 ps (TNS
-56,275 ps, first endpoint ``context_job[53]_reg/SI``), so the detours take
clock nets too, and it was stopped as well. The top is now not repaired
after the global route, and its detailed router stops after 24 passes; the
engine keeps its repairs and 64 passes (its stages reproduced bit for bit).
The top's timing is therefore first read on the extracted layout.

Detailed route
--------------

The top was routed from that global route with the router stopped after its
fourth pass (43 minutes on eight threads):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
   * - violations
     - 145,053
     - 73,333
     - 18,476
     - 14,527

::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     10      0     64      0    190      0   1168      0
   Short               10      2     13      0     22      0    104     47   8004    516    907
   eolKeepOut          15      0      6      0     64      0    240      0   1875      0    913

Counted by place, 12,953 of the markers lie over engine 1, where top wires
on M6 cross the engine's obstruction (shorts with the engine and its supply
straps), and 1,488 in the hub beside it; the channels hold 86. The layout
therefore has one fault, the hub's west edge, and its fix is the next step:
fewer wires from the staging entries into the north channel (a select of
the entry in the hub, with 256 wires an engine, or a wider channel there),
or the staging entries of the west engines nearer them.

Sign-off
--------

``signoff run signoff/pequin_ece.toml -j 8 --record`` on that layout
(commit 6d8944f) ended with SIGNOFF FAIL. Design, bench, coverage, mutants,
size, placement, grid, macros, power, corners, parasitics, sdc, constrained
and exceptions pass. Structure and crossings failed for entries missing
from the configuration (the specification's constant and unread port bits,
the APB bridge's toggles and held data); with them added, both pass
(``--only structure,crossings``). The layout checks fail on the faults
beside the hub's west edge: setup -750 ps and hold -346 ps at SS, 1,372
pins over the slew limit, port skew 285 ps, IR drop 28.6% on VDD with a
VDD to VSS short in LVS, and the router's and the deck's markers. Equiv
differs only at the engines' scan inputs, which the stitch now feeds from
top flops. Rtl and gatesim fail for reasons of their own, listed in
``signoff/pending``. The own checks on the same outputs: flat timing
-805.4 ps setup, summed drop 29.1%, SLVT 0.26%, hold buffers 2.08%, reset
simulation and scan shift pass.

M6 over the engines
-------------------

The cut at the hub's west edge was measured on the clock-tree database of
that run. Traced through buffers, 1,009 connections crossed x = 150 um:
229 from the west gather half, 93 word-link wires, and 412 between logic
cells, most of it hub logic (context table, staging, completion) that
the placer had spread into the channels over the west engines, with 2,443
repeaters there. The channels give about 577 horizontal tracks each after
derating (M2, M4, M6), and over the engines the top had only M7, which is
vertical, so every one of these wires had to pass in the channels.

Trials, each in a folder of its own from the same synthesis, judged by the
global route (overflow in tracks; "no iterations" is a global route with
no congestion iterations, about 10 s; "flow" is the flow's global route
with 20 iterations on the clock-tree database):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global place, no iterations
     - clock tree, no iterations
     - flow
   * - F
     - the run above (density 0.60)
     - 10,488
     - 8,384
     - 12,785
   * - D
     - density 0.80
     - 13,305
     - 5,702
     - stopped
   * - E
     - density 0.72
     - 9,287
     - 5,911
     - stopped
   * - T1
     - engine keeps M6 over its bank row only (y 6.50 to 42.26 um)
     - 3,478
     - 4,427
     - 4,421
   * - T2
     - as T1 on the 52% outline (331.56 by 83.70 um)
     - 14,230
     - 15,397
     - not run
   * - T3
     - T1 with routability-driven placement
     - 4,402
     - 3,063
     - stopped
   * - T4
     - T3 at density 0.72
     - 3,567
     - 2,687
     - 2,991
   * - T5
     - engine keeps M6 over its middle pair of banks only, density 0.60
     - 2,314
     - 2,793
     - 1,156
   * - T6
     - T5 with routability-driven placement at density 0.72
     - 1,961
     - 1,678
     - 273

A denser hub alone (D, E) helped less than the engine change, and D was
worse than F before the clock tree: the hub's logic does not fit the hub
at any density that routes. Runs marked stopped were ended once a better
trial was under way. The engine was then made
to leave M6 to the top. With no M6 at all its own global route overflowed
by 3,450 tracks over the bank row, where M1 to M4 are the banks' and M6 is
the only horizontal layer; with M6 over the whole bank row (T1) it had
none; with M6 over the middle pair of banks only, where its two logic
columns meet, it had none either (wire length 68,451 um against 67,554 um
with all of M6), and the top gained M6 over the rest of each engine. The
52% outline (T2) overflowed three times as much as the wider one, so the
wider outline stays. T6 is taken: the flow's global route on its
clock-tree database ends with 273 tracks of overflow (M6 183, M4 62,
M2 28), over engine 1 next to the hub and in the south channel beside it.

Its timing on the global route's estimate read -229.9 ps of setup (TNS
-80,126 ps), against +0.7 ps after the clock tree. The worst paths run
from the descriptor queues in the west column through the credit
arbiter, whose logic the placer spread between the west column and the
hub, and their launch clock reaches the west column about 200 ps later than
the capture clock reaches the arbiter's registers. repair_design on that
estimate, which comes before setup repair, had not finished its first
pass after 15 minutes (a stack sample showed it in the timer's
invalidation for each net), in incremental and in plain mode alike, so the
top is not repaired after the global route, and its timing is read on the
routed layout.
