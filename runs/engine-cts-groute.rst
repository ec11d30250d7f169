Engine clock tree and global route
==================================

The engine now runs past placement through two more stages. ``cts`` builds
the tree from BUFx12 and BUFx8 (RVT) with clock wires estimated on M5, reads
the SDC again once the tree exists, so that the port budgets count from the
registers' mean arrival, and repairs setup at SS and then hold at SS and FF
together with a 10 ps margin. ``global_route`` routes on M2 to M6 with
adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above, reads the SDC again on
the routed estimate and repairs what the wires cost.

Banks on the builder's tree
---------------------------

With the banks left on ``clk``, the tree builder put them on a macro tree of
their own, which reached them 4 to 62 ps after the registers' mean at SS. Each
bank input has a library hold time of 50 ps, so every path from the product
and address registers into the banks missed hold at FF:

::

   [INFO RSZ-0046] Found 407 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1189 hold buffers.

The hold buffers on the word link's inputs then cost setup, and the stage
ended at -28.4 ps on ``word_valid`` into the input clock gate.

Banks on early leaves
---------------------

The banks are now taken off the clock before the tree is built. Afterwards
each bank gets a BUFx12 beside its pin edge, fed from the ungated tree net
whose arrival, with the buffer's measured delay, puts the bank about 50 ps
ahead of the registers. All four chose ``delaynet_1_core_clk`` (127 ps at
SS, 70 ps through the buffer), so the banks are clocked at 202 to 205 ps
against a register mean of 256.5 ps.

Only the input ports' paths are then left for hold repair, because their
minimum budget is 0 ps against the registers' mean arrival (64
``word_data``, 32 ``word_coef`` and 19 single ports, 115 endpoints). They
take four BUFx2 each on average, about 130 ps at SS, and set the setup
margin of the word link.

.. list-table::
   :header-rows: 1

   * - after ``cts``
     - banks on the builder's tree
     - banks on early leaves
   * - bank clock at SS (ps)
     - 301 to 360
     - 202 to 205
   * - register clock at SS, least, mean, most (ps)
     - 279, 297, 329
     - 243, 257, 280
   * - register skew at SS, FF (ps)
     - 50.0, 26.4
     - 36.4, 19.1
   * - endpoints missing hold before repair
     - 407
     - 115
   * - hold buffers (share of cell area)
     - 1,189 (6.8%)
     - 421 (2.5%)
   * - setup WNS at SS (ps)
     - -28.4
     - +0.7
   * - hold WNS at SS, FF (ps)
     - +29.9, +8.6
     - +29.9, +11.7
   * - cell area (um2)
     - 1,284
     - 1,224

The register figures are the mean of early and late arrival at each flop,
as the port budgets count them. ``report_clock_skew`` gives 220 ps at SS,
because it includes the clock gates' CLK pins, which sit one level down the
tree.

Global route
------------

Routing passed without overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               44659         20649           46.24%             0 /  0 /  0
   M3               81168         34271           42.22%             0 /  0 /  0
   M4               70201         15717           22.39%             0 /  0 /  0
   M5               78319          6904            8.82%             0 /  0 /  0
   M6               68997         10198           14.78%             0 /  0 /  0

The first run read the SDC before any parasitics, so the reference register
of the port budgets was picked from timing without wires. On the routed
estimate it stood 27 ps after the registers' mean, and the word link's
inputs missed setup by up to 9.1 ps. The stage now reads the SDC again after
``estimate_parasitics -global_routing``, as sign-off reads it on the
extracted layout. That left -1.7 ps on three ``word_data`` inputs, each
behind four hold buffers. Repair on the routed estimate removed three hold
buffers and ended at +3.0 ps, with hold still met at FF.

.. list-table::
   :header-rows: 1

   * - ``global_route``
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS at SS, FF (ps)
     - total overflow
   * - reference register picked before parasitics
     - -9.1
     - -22.2
     - +30.8, +13.4
     - 0
   * - reference picked on the routed estimate
     - -1.7
     - -1.7
     - +25.4, +8.7
     - 0
   * - after repair and incremental route
     - +3.0
     - 0
     - +25.3, +8.8
     - 0

On four threads ``cts`` takes 42 s and ``global_route`` 34 s.

Tie cells
---------

These runs showed one TIEHIx1 driving the ``wmask_in`` pins of three banks
(192 pins at 25 fF), with slews up to 1,045 ps against the 120 ps limit,
from placement on. Synthesis maps every constant to one tie cell, and
``repair_design`` leaves tie nets alone. The placement stage now gives each
load its own tie cell first:

::

   [INFO RSZ-0042] Inserted 256 tie TIEHIx1_ASAP7_75t_R instances.
   [INFO RSZ-0042] Inserted 2 tie TIELOx1_ASAP7_75t_R instances.

The electrical reports of placement, ``cts`` and ``global_route`` are then
empty. After global route the engine reads setup +3.8 ps (TNS 0) at SS, hold
+25.1 ps at SS and +8.5 ps at FF, with no overflow and 65,418 um of wire.

Open points
-----------

- No detailed route was run, so there are no DRC counts, and sign-off was
  not run on either new stage.

- The banks have only a typical view, so their FF hold rests on the SDC's
  10% derate.
- The congestion heat map could not be saved from a batch session (the
  picture came out empty with GUI-0066), so the stage writes no picture.
