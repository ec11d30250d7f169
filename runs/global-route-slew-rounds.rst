Global route: slew rounds on a net over the engines
===================================================

The top's global route stage ends with a slew repair in rounds, each
followed by an incremental route of the nets that it touched, until the
routed estimate shows no pin over 120 ps (at most six rounds). On trial
pinx's placement the rounds left one pin over the limit after the sixth.

Trial pinx's own clock tree and global route databases had since been
written over by trial pinx2 in the same build folder, so we ran its clock
tree stage again from its placement (``place.odb``), with the flow of
6225b7a and the far-sink move of the clock tree stage turned off, as pinx
ran it. Both stages ran on two threads, against eight in the trial. The
global route stage then gave the trial's figures (setup +2.0 ps at SS,
hold +10.0 ps at FF, cell area 5,742 um2, registers 426.2 to 555.6 ps)
and the same end::

   global route repair: 8 pins over the slew limit before round 1
   global route repair: 3 pins over the slew limit before round 2
   global route repair: 1 pins over the slew limit before round 3
   ...
   global route repair: 1 pins over the slew limit before round 6

   Pin                                    Limit    Slew   Slack
   output20070/A                         120.00  137.51  -17.51 (VIOLATED)

The net
-------

``output20070`` is the port buffer (BUFx2) of ``apb_prdata[14]`` in the west
column. The register ``apb_prdata[14]_reg`` was placed in the hub at
(128.98, 41.72) um, 124 um east of its port. Its inverter
``_21825_`` drives a BUFx16f of placement's repair, which drives the
BUFx12f ``wire25377``. The stage's first repair placed that buffer over
engine 1 at (95.19, 40.92) um, and legalization moved it 23.2 um east to
the hub's west edge. From there one net of 115 um between its pins
crosses engines 1 and 0 to ``output20070/A`` at (5.10, 40.09) um. Nothing
can be placed on the way, because the two engines abut and have no rows.

Both ends lie at y = 40 to 43 um. This is inside the band where each
engine's abstract blocks M6 over its middle banks (y = 18.38 to 54.14 um,
x = 25.24 to 44.13 um on engine 0 and 80.54 to 99.43 um on engine 1), so
the router climbs over each block on M7. The net took 121 to 125 um of M6
guides and 73 to 99 um of M7, and ended at 34.3 fF of wire.

What each round did
-------------------

We ran a copy of the stage (not committed) with the repair's debug output
on this net's driver (``rsz::set_debug_pin``) and a reading of the chain
after each step. The repair's own lines from the first round:

::

   [DEBUG RSZ-repair_net] wl=115.1 l=115.1
   [DEBUG RSZ-repair_net] load_slew=158.371 r_drvr=1.296 max_load_slew=120.000 ...
   [DEBUG RSZ-repair_net] max load slew violation 158.371 > 108.000
   [DEBUG RSZ-repair_net] split length=89.5
   [DEBUG RSZ-repair_net] wire wire BUFx12f_ASAP7_75t_R (89.3 40.9)
   [DEBUG RSZ-repair_net] l=30.1 post buffer slew=34.381

The repair read the violation from the routed estimate and rated the
straight 115 um wire at 158 ps on its own estimate. It then placed a BUFx12f
89.5 um from the load, over engine 1. Every round did the same, and every
time detailed placement moved the buffer to the nearest free site, which is
the hub's west edge about 29 um east, beside the buffer that the round
before had added:

.. list-table::
   :header-rows: 1

   * - round
     - slew at ``output20070/A`` before (ps)
     - new BUFx12f, placed by the repair at (um)
     - after legalization (um)
     - long net after the route, M6 and M7 guides (um)
   * - 1
     - 129.1
     - ``wire26002`` (89.74, 41.03)
     - (118.80, 40.91)
     - 121.4, 73.0
   * - 2
     - 124.1
     - ``wire26013`` (89.94, 40.83)
     - (118.80, 41.45)
     - 124.8, 76.4
   * - 3
     - 122.6
     - ``wire26016`` (89.55, 41.23)
     - (118.80, 41.98)
     - 123.7, 99.2
   * - 4
     - 160.9
     - ``wire26017`` (89.16, 41.62)
     - (118.80, 42.80)
     - 123.7, 90.1
   * - 5
     - 135.1
     - ``wire26018`` (88.57, 42.20)
     - (118.80, 43.34)
     - 124.8, 90.1
   * - 6
     - 133.6
     - ``wire26020`` (88.19, 42.58)
     - (119.77, 42.80)
     - 124.3, 90.1

After the sixth round the slew was 137.5 ps, with seven BUFx12f in series at
the hub's west edge.

Cause
-----

The rounds cannot converge on this net. The repeater that would split the
wire lands on an engine, and legalization puts it back at the driver's end,
so the wire over both engines stays as long as it was. Each incremental
route gives that wire a new path over the M6 blocks, and its slew moves
between 122 and 161 ps. The driver is not at fault (a BUFx12f, and the
repair would have split the wire by its own estimate), nor is the port,
because the pin over the limit is the port buffer's input. The repair
places repeaters on its estimate without regard to macros, and
legalization takes each to the nearest free site. The rounds relied on the
repeater staying near its place, so the fix belongs in the flow.

Fix
---

In each round, the buffers that the repair has just placed over an engine
(the level's ``channel_keepouts`` blocks) are moved, before legalization,
into the channel directly above or below, whichever is nearer. Detailed
placement then finds a site in the channel row. The engine level names no
such blocks, so its stage is unchanged.

The stage with the fix, from the same clock tree database on two threads:

::

   global route repair: 8 pins over the slew limit before round 1
   global route repair: 8 repeaters moved off the engines in round 1
   global route repair: 2 pins over the slew limit before round 2
   global route repair: 2 repeaters moved off the engines in round 2
   global route repair: 0 pins over the slew limit before round 3

``wire26002`` now stands in the south channel under engine 1 at
(89.86, 10.66) um. The net from it to ``output20070/A`` runs on 87.2 um of
M6 and 25.1 um of M7 guides, and the slew there is 53.7 ps.

.. list-table::
   :header-rows: 1

   * - figure (pinx's placement, two threads)
     - flow of 6225b7a
     - repeaters off the engines
   * - pins over 120 ps before each round
     - 8, 3, 1, 1, 1, 1
     - 8, 2, 0
   * - pins over 120 ps at the end of the stage
     - 1 (``output20070/A``, 137.5 ps)
     - 0
   * - buffers inserted by the rounds
     - 25
     - 16
   * - ``apb_prdata[14]``: wire after the last buffer, M6 and M7 guides
     - 34.3 fF, 124.3 and 90.1 um
     - 19.6 fF, 87.2 and 25.1 um
   * - overflow after every route (tracks)
     - 0
     - 0
   * - setup WNS at SS (ps)
     - +2.0
     - +2.0
   * - hold WNS at SS and FF (ps)
     - +11.7, +10.0
     - +14.0, +10.0
   * - cell area (um2)
     - 5,742.0
     - 5,740.2
   * - stage time (shared machine)
     - 7 min 9 s
     - 5 min 22 s

The stage with the fix also ran on the engine's clock tree database of
trial pinx (the engine of release 1.1) on two threads. It moved no buffer,
ended its one round with no pin over the limit, and had no overflow.

On the committed flow's own input, trial pinx2's clock tree database, the
stage of 6225b7a on two threads wrote a ``global_route.odb`` equal to the
trial's (eight threads) and to that of the clean build of ca5e4bc (equal
checksums). With the fix, its one round moved 8 repeaters off the engines
and the stage ended with the same figures: no pin over 120 ps, no overflow,
setup -1.8 ps at SS, hold +10.2 ps at FF, cell area 5,674.2 um2 and the
registers at 388.4 to 458.7 ps at SS.

Not checked
-----------

- The detailed route, the post-route ECO and sign-off were not run on
  either fixed global route. The database of the committed flow's input
  now differs from that of the clean build of ca5e4bc by the 8 moved
  repeaters, whose channel wires were not routed in detail.
- Every run here used two threads against the flow's eight. On pinx2's
  input the two gave equal databases, but the fix was not run on eight.
- The stage's first repair, before the rounds, has the same hazard. A run
  of the stage on pinx's input, stopped after that repair's legalization,
  found 87 of its new buffers over the engines. 29 were moved more than
  10 um, and 10 ended at the hub's west edge (among them 8 BUFx12f moved
  23 to 28 um, ``wire25377`` one of them). The move is applied in the
  rounds only, which then repair what is left over the limit. Applying it
  to the first repair, and to the placement stage's repair, was not tried.
