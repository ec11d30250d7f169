Top timing closure
==================

The release build
-----------------

``make signoff`` on a clean clone of commit 7177e54 (build started empty)
took both levels from RTL to GDS and ran the sign-off command at each, and
the own checks, in 1 h 25 min. The top's global route on its clock-tree
database ended with 817 tracks of overflow after 20 iterations (M6 541,
M4 197, M2 58), all of it between x = 110 and 150 um, over engine 1's east
part and at the hub's west edge. Its detailed route ran all 64 passes in
34 minutes on eight threads and left 16 markers. The sign-off run of the
top then read:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - -218.5 ps, 1,171 of 16,490 endpoints, 25.46 ns in all
   * - output setup, func, SS
     - -52.8 ps at five ``cpl_data`` outputs
   * - hold, func, FF
     - -85.5 ps, 404 endpoints
   * - port skew, func, SS
     - 131.6 ps against 47.2 ps, 174 of 1,059 port registers
   * - slew, func, SS
     - 851 pins over 120 ps, worst 844 ps
   * - routing
     - 18 markers on three nets at engine 1's M6 obstruction
   * - LVS
     - one short, VDD to VSS through net15944
   * - IR drop
     - VDD 19.6%, VSS 3.5% (limit 2%)

The engine's run failed only its slew item (two pins at 121.2 and 120.5 ps;
run record post-route-eco). The flow's own report of the routed top read
-218.5 ps of setup and -84.7 ps of hold at FF, with register clock
latencies from 347.7 to 550.0 ps at SS (202.3 ps of skew).

Where the setup is lost
-----------------------

On the global route's estimate the top read -303.3 ps. Its failing
endpoints, grouped by start and end (``find_timing_paths``, 2,216 of
them):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - descriptor queue heads
     - ``grant_select``, ``next_engine``, ``grant_data``
     - 38
     - -303.3
   * - ``cpl_data``
     - ``cpl_data``
     - 11
     - -164.7
   * - ingress lanes
     - engine word ports
     - 9
     - -125.3
   * - core reset synchronizer
     - gather, buffer, egress and context registers
     - 845
     - -108.4
   * - ``context_tags``
     - ingress staging entries
     - 1,084
     - -57.1

The worst path starts at ``g_queue[0].u_queue.head_data[6]_reg`` at
x = 18 um in the west column and ends at ``grant_select[2]_reg`` at
x = 151 um in the hub: the placer had spread the credit arbiter between
the two, and its tag compare and grant logic crossed the 126 um of the
west engines twice in one cycle (1,004 ps of data path from the launching
clock pin). The launching clock came 211 ps after the capturing one: the
tree reaches the west column through a 150 ps stage, a long leaf wire that
the repair of long clock wires buffered after the tree builder had
balanced the tree.

Clock arrival by position on the global route's estimate (trial T8, below),
registers at SS:

.. list-table::
   :header-rows: 1

   * - x (um)
     - registers
     - mean latency (ps)
     - max (ps)
   * - 0 to 20 (west column)
     - 748
     - 588.6
     - 689.4
   * - 20 to 140 (channels of the west engines)
     - 1,195
     - 595 to 620
     - 723.7
   * - 140 to 240 (hub)
     - 5,413
     - 425 to 437
     - 706.2
   * - 240 to 300 (channels of the east engines)
     - 239
     - 433 to 436
     - 443.0

The clock port stands at x = 229 um on the north edge and the register
tree's root buffer at the hub's west edge (x = 150 um); the west half is
late on the estimate by about 170 ps, the east half is not. On the routed
and extracted release layout the spread was smaller (347.7 to 550.0 ps).

Trials at global route
----------------------

Each trial ran the top from synthesis to its global route on eight threads,
with the engine views of the same commit, and is judged on the global
route's estimate (``global_route_summary.txt``) and on its failing
endpoints grouped as above.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - setup WNS / TNS (ps)
     - hold WNS, FF (ps)
     - register skew, SS (ps)
   * - release
     - none
     - 817
     - -303.3 / -71,162
     - -145.2
     - 292.5
   * - T7
     - credit arbiter's registers fixed in a box of the west column
       beside the queue heads (``register_clusters``); clock tree buffers
       every 40 um (``-distance_between_buffers``)
     - 0
     - -407.4 / -582,143
     - -201.2
     - 352.9
   * - T8
     - the cluster alone
     - 0
     - -367.4 / -609,865
     - -162.8
     - 319.8
   * - T9
     - T8 with the arbiter's copies of the context table's busy flags and
       tags in a second box at the hub's west edge
     - 1,725
     - -333.7 / -410,519
     - -128.6
     - 275.4
   * - T10
     - T8 with the context table's tag registers in a box at the hub's
       west edge, beside the ingress unit
     - 191
     - -298.2 / -28,568
     - -68.0
     - 192.9

In T8 the queue head to grant paths left the list of failing endpoints, but
the arbiter's copy of the tags pulled the context table's tag registers
into the west column (x = 4.5 to 17.5 um), and 1,536 paths from them to the
ingress unit's staging entries, 130 um away in the hub, failed by up to
367 ps. The clock buffers of T7 made the tree 20 ps slower without
narrowing its spread, and were dropped. In T9 the queue heads followed the
copies out of the west column to x = 100 um, and the queue to grant paths
failed again (-333.7 ps). T10 keeps the arbiter whole in the west column
and fixes the tag registers in the hub: the queue to arbiter paths pass,
the tag to staging paths fail by 55.7 ps at most (447 endpoints, through
``lookup_stall``), and of the 1,418 failing endpoints nearly all start at
the core reset synchronizer; its worst (-298.2 ps, one endpoint) is the
reset into ``credit_context[2]``, whose logic crosses the west engines
twice on two 200 ps wires. T10 is taken.
