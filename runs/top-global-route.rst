Top global route: channel overflow
==================================

The top's global route (on the clock-tree database of the top-clock-gates
run) did not converge. With 50 congestion iterations it had reached the
sixteenth after 25 minutes. With 20 it then started further rounds of 20
each time it took the non-default rule off a clock net, and it was stopped
after 35 minutes:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/20

A route with no congestion iterations and congestion allowed (12 s) shows
the overflow that the iterations were working on:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              179908        144477           80.31%            12 /  1 / 26049
   M3              352096        154067           43.76%             1 /  5 / 11935
   M4              305906        221515           72.41%            13 /  2 / 24116
   M5              299070         70917           23.71%             2 /  4 / 11090
   M6              258636        146319           56.57%            13 /  0 / 11146
   M7              332462          3238            0.97%             0 /  2 /  6
   Total          1728078        740533           42.85%            41 / 14 / 84342

Summed from the congestion report by region (overflow in tracks):

.. list-table::
   :header-rows: 1

   * - region
     - overflow
     - where most
   * - engine band (between the channels)
     - 72,395
     - x from 60 to 120 um, over the two west engines
   * - south channel
     - 25,380
     - both sides of the hub, x from 40 to 140 and 200 to 260 um
   * - north channel
     - 1,737
     - beside the hub

Cause
-----

- Over an engine the top has no horizontal layer: the engine's abstract
  blocks M1 to M6, and M7 runs vertically. Every east-west wire must use a
  channel, and the router pushes what the channels cannot hold over the
  engines, where the capacity is zero.
- The channels were sized for the wires that cross the inner west engine
  alone (614, at 75% of the M4 and M6 tracks). The hub's logic, which the
  placer spreads into both channels, also needs M2 to M4 there, and the
  drain side of the south channel carries more than the count assumed.
- The north channel, which holds the word links, is nearly clean.

Next
----

The floorplan needs wider channels, or a hub whose logic is kept out of
them, before the top can be routed. Both change the outline, which is why
RTL freeze and its outline wait for this. Nothing was routed in detail, so
no DRC count exists for the top.

Trial: wider channels
---------------------

To judge the channels alone, the global route was run with no congestion
iterations on the placed database (no clock tree), once on the current
floorplan and once on a trial floorplan with both channels 20.52 um tall
(die 331.56 by 102.06 um, everything else the same, utilization about 43%).
The trial's settings were a scratch copy and are not committed.

.. list-table::
   :header-rows: 1

   * - layer
     - overflow, channels 11.34 um
     - overflow, channels 20.52 um
   * - M2
     - 22,600
     - 10,984
   * - M3
     - 12,332
     - 7,130
   * - M4
     - 21,602
     - 9,462
   * - M5
     - 4,046
     - 1,559
   * - M6
     - 10,317
     - 5,383
   * - M7
     - 4
     - 1
   * - total
     - 70,901
     - 34,519

Wider channels halve the overflow but leave half of it. Summed from the
congestion reports, the rest lies in the channels beside the engines and,
with both horizontal and vertical overflow, in global-route cells over the
engines themselves, where the engines' abstracts leave no capacity on M2 to
M6. A listing of the global-route guides on the placed database finds only 29
guides on M2 to M6 deep inside the two west engines, so few nets are
actually routed across an engine; the overflow figures that the congestion
report places there are not yet explained. The same listing shows the
hub's logic spread far along the channels: the state registers of one
context stand from x = 53 to 88 um in the south channel, 60 um west of the
hub. Keeping the hub's logic near the hub (a region or a wider hub) is
therefore the first thing to try in the next floorplan, ahead of the
channel width, because the outline also has to keep the 4:1 strip and the
starting utilization of 52%.
