Pequin-ECE integration notes
============================

Pequin-ECE (``pequin_ece``) is a hard block of 334.080 by 84.240 um in
ASAP7, a 4:1 strip that holds four hardened GF engines (``gf_engine``), the
two descriptor queues, the coefficient store and 19 SRAM macros in all. The
SoC places two copies, one beside each DMA complex, with the DMA complex to
the north and the host write path to the south. These notes give what the
chip team needs to place, connect, time and power the block. What the ports
do is specified in the Pequin-ECE interface specification, and how the
block was sized and floorplanned in the Pequin-ECE design plan.

Hand-off views
--------------

``make LEVEL=pequin_ece handoff`` and ``make LEVEL=gf_engine handoff`` write
each level's views into ``build/LEVEL/handoff/``, and ``make LEVEL=gf_engine
b0_handoff`` and ``make LEVEL=pequin_ece b0_handoff`` write each level's B0
revision into ``build/LEVEL_b0/handoff/``. The top's B0 views hold the B0
engines.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout; the top's stream holds the engines' cells
   * - ``LEVEL.lef``
     - abstract: pins, and obstructions on every layer that the level routes on
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, written without a driver on the inputs,
       a load on the outputs or derates. Each clock-to-output arc carries the
       level's latest arrival at the pin, so a level above derates early paths
       through it further: the top reads the engine's with an early derate of
       0.89 (run record engine-view-hold)
   * - ``LEVEL.v``
     - final netlist, fill and taps included
   * - ``LEVEL.spef``
     - extraction of the final layout (the flow's, with the kit's one RC set)
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of mode ``func`` or ``shift`` at SS, TT or FF

The constraints count every port budget from the mean clock arrival at the
level's registers, which differs by corner. Each hand-off SDC therefore
holds the budgets of one corner as plain numbers, with the mean arrival
added to an input delay and taken off an output delay. It sets its units
(ps, fF) and sources no script. ``make LEVEL=... check_handoff_sdc`` reads
every one alone in OpenSTA with the hand-off netlist, SPEF and the kit's
Liberty, and compares the worst setup and hold slack (overall, from the
inputs, to the outputs) and the total negative slack with the flow's own
constraints on the same layout. They must agree within 0.01 ps.

Worst slack of the hand-off SDC read alone (ps), which agreed with the
flow's constraints in every session of the release run of 09a31fa
(release 1.1):

.. list-table::
   :header-rows: 1

   * - level
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - ``gf_engine`` A0
     - +9.799
     - +9.698
     - +5,715.803
     - +11.476
   * - ``gf_engine_b0``
     - +10.149
     - +5.164
     - +5,715.981
     - +6.898
   * - ``pequin_ece`` A0
     - +5.443
     - +9.775
     - +1,217.518
     - +10.207
   * - ``pequin_ece_b0``
     - +4.803
     - +3.305
     - +1,233.421
     - +5.684

The top's hand-off SDC agrees with the flow's constraints in both modes at
every corner, at A0 and B0 (run record handoff-sdc-shift). OpenSTA times a
``set_max_delay`` or ``set_min_delay`` path that ends at an output against
the output delay's own value, without the reference register's arrival. The hand-off SDC
therefore repeats such an exception for that output alone, with the
arrival taken off its value. At the top this is the APB reset's bound on
the path from ``apb_presetn`` to ``apb_pready``, which exists in shift mode
only, because ``scan_mode`` bypasses the reset synchronizer. The check
refuses an SDC whose input delays are taken out
(``make check_handoff_sdc_case``). One file per mode cannot serve every
corner. Written at SS with each budget as an offset from one register
(``-reference_pin``) and read at FF, such a file gave the engine 2.2 ps
less setup slack from its inputs than the constraints, and the check
refused it.

Pins
----

Signal pins stand on M5 on the north and south edges and on M4 on the west
edge, at least three tracks apart. The east edge has no pins. Spans and
positions are in um from the die's lower left corner, the positions from
the floorplan of trial B2 (run record top-floorplan-budget), which has the
present settings. The figures of the later sections come from the release
run of 09a31fa, release 1.1 (a ``make signoff`` from a fresh clone with
an empty build folder, 334.08 by 84.24 um, engines 55.296 um wide), unless
a row names another run.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
   * - north
     - M5
     - 165 to 167
     - ``clk`` (at x = 166.91)
   * - north
     - M5
     - 118 to 221
     - ``rst_n``, ingress ``ing_tvalid``, ``ing_tready``, ``ing_tdata[255:0]``,
       ``ing_tuser[15:0]``, credits ``ing_credit_valid``,
       ``ing_credit_tag[7:0]``, ``ing_credit_engine[2:0]``
   * - south
     - M5
     - 118 to 221
     - egress ``egr_tvalid``, ``egr_tready``, ``egr_tdata[255:0]``,
       ``egr_tuser[13:0]``, ``egr_tlast``, completions ``cpl_valid``,
       ``cpl_ready``, ``cpl_data[31:0]``
   * - west
     - M4
     - 2 to 82
     - descriptors ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``, APB
       ``apb_pclk`` (at y = 44.80), ``apb_presetn``, ``apb_paddr[11:0]``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, scan
       ``scan_en``, ``scan_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``

Ingress and egress face each other across the hub, so both 256-bit streams
meet the block in the same 103 um span of their edges. The block routes its
signals on M2 to M7. Its supply pins are its M9 straps (VDD and VSS, 0.6 um
wide every 6.48 um), with M8 straps of the same pitch under them.

Each engine is 55.296 by 59.940 um. Its word link, clock, reset and scan
pins stand on M5 on its north edge and its drain pins on M5 on its south
edge, both between 1.5 and 53.8 um, four tracks apart. Its clock pin is at
x = 46.24 um. The engine's pins matter to the chip team only for a flat
analysis of the hierarchy.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - pin
     - functional mode
     - shift mode
   * - ``core_clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns (100 MHz)
   * - ``apb_clk``
     - ``apb_pclk``
     - 5 ns (200 MHz)
     - 10 ns (100 MHz)

Both clocks have 28 ps setup and 5 ps hold uncertainty (10 ps hold in the
B0 constraints). The two clocks are asynchronous. The APB bridge crosses between them by
toggle handshakes through two-flop synchronizers, and the constraints bound
every crossing path to one core period with ``set_max_delay
-ignore_clock_latency`` and take hold off it. The SoC needs no phase
relation between ``clk`` and ``apb_pclk``.

The core clock enters at the middle of the north edge, where a root buffer
drives the tree. The tree's nets are routed on M6 and M7. The memories and
engines are hung on the tree ahead of the top's registers (design plan,
section Clocks, resets and modes), at taps chosen again on the global
route's estimate (run record top-closure-b). The port
budgets below count from the block's mean register arrival, not from the
pin, so the SoC's registers that face the block must be clocked at that
arrival, or the difference comes out of the budget. The hand-off SDC of a
corner gives the budget with the arrival included. For the engine at SS,
for example, the arrival is 243.5 ps early and 286.1 ps late, and its
640 ps budget on ``word_valid`` is written as 926.1 ps.

Resets
------

Both resets are asynchronous and active low, and may be asserted in any
cycle. Each is synchronized in its own domain, and a reset of one domain
clears that domain alone. The interface specification, section Resets,
gives each reset's minimum length and the cycles in which the ports stop
and resume. The constraints give
``rst_n`` a recovery bound of two core periods (1,886 ps) and
``apb_presetn`` one APB period (5 ns), both counted without clock latency,
and no hold check, because each reset is released through its
synchronizer.

Port budgets
------------

Each budget is the part of the period spent outside the block, counted from
the mean clock arrival at the block's registers. Every minimum delay is 0.
The ports are driven by a BUFx4 (``BUFx4_ASAP7_75t_R``) and every output is
loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (func)
     - output delay (func)
   * - ``ing_tvalid``, ``ing_tdata``, ``ing_tuser``; ``ing_tready``, ``ing_credit_*``
     - ``core_clk``
     - 380 ps
     - 380 ps
   * - ``egr_tready``; ``egr_tvalid``, ``egr_tdata``, ``egr_tuser``, ``egr_tlast``
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - ``desc_valid``, ``desc_data``, ``cpl_ready``; ``desc_ready``, ``cpl_valid``, ``cpl_data``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` bits other than 8
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - APB inputs and outputs, ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 2.0 ns
     - 2.0 ns

In shift mode every port has 4 ns. Every input and output is registered
next to its pin, so the block's own share of each path is one register and
its wire to the pin.

Scan and test mode
------------------

The block has full mux-scan with 24 chains (``SCAN_CHAINS`` = 2E + 16), one
chain set per clock domain. The stitch report of the latest top build
gives:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - contents
   * - 0 to 7
     - ``core_clk``
     - 391 (even), 392 (odd)
     - engine ``e`` on chains ``2e`` and ``2e + 1``, from port to port
       through the engine and an AND with ``scan_mode`` at each end
   * - 8
     - ``apb_clk``
     - 97
     - the APB domain
   * - 9 to 23
     - ``core_clk``
     - 530 or 531
     - the top's core registers

The four flops of the two reset synchronizers with an asynchronous clear
stand outside the chains. The scan controls are:

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift
     - effect at 1
   * - ``scan_en``
     - 0
     - 1 while shifting, 0 in a capture cycle; left free by the shift
       mode's constraints, which time it from its pin to every SE pin and
       clock-gate test enable at the 10 ns test clock with its 4 ns budget
     - selects the scan input of every scan flop and opens every clock gate
   * - ``scan_mode``
     - 0
     - 1
     - bypasses both reset synchronizers, so the reset pins drive the reset
       trees directly, and connects the engines' chains to their scan
       ports (at 0 their ``scan_out`` bits read 0)

With ``scan_mode`` at 1 a core reset takes effect at the third ``clk`` edge
that sees it low, because the reset tree stays in the path (interface
specification, section Test mode). The shift runs at 100 MHz on both
clocks. ``make check_scan_shift_pequin_ece`` and
``make check_scan_shift_gf_engine`` flush a pattern through every chain and
then load, capture and unload once.

Power and IR drop
-----------------

Every figure below is an estimate. The memory figures are the
specification's, which the IR analysis uses, and the sign-off power rests
on the memories' typical-only views.

.. list-table::
   :header-rows: 1

   * - item
     - power
     - source
   * - 128x64 partial-parity bank (16 in the block)
     - 1.4 mW each, estimate
     - specification, used for IR drop
   * - 64x64 descriptor queue (2)
     - 1.0 mW each, estimate
     - specification, used for IR drop
   * - 256x64 coefficient store (1)
     - 1.8 mW, estimate
     - specification, used for IR drop
   * - ``gf_engine`` A0, top workload
     - 33.6 mW, estimate
     - engine sign-off, release run of 09a31fa
   * - ``gf_engine`` B0, top workload
     - 33.6 mW, estimate
     - B0 engine sign-off, same run
   * - ``pequin_ece``, each engine counted with its own run
     - 166.3 mW, estimate
     - top sign-off, release run of 09a31fa (every check passes but the interleaved-order goal)

The 3% static IR drop per rail is shared between the levels, because their
drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
   * - ``pequin_ece``
     - 2.0%
     - 1.23% VDD and 1.23% VSS at a queue (top sign-off, release run of 09a31fa)
   * - ``gf_engine``, A0 and B0
     - 1.0%
     - 0.58% VDD and 0.66% VSS at an early clock buffer (engine sign-off, same run)
   * - sum
     - 3%
     - 1.82% VDD and 1.88% VSS (``make check_ir_sum``, same run)

B0 stepping
-----------

A0 ships as built. The B0 stepping raises the hold uncertainty from 5 to
10 ps and lowers the maximum transition from 120 to 90 ps. Its constraints
(``eco/b0.sdc``) are read after the level's own, which stand otherwise, and
its hand-off SDC carries both. The ECO scripts in ``eco/`` repair a copy of
the A0 engine's final database (``make LEVEL=gf_engine b0_handoff``), and
the A0 database is left as it is. Nets that stay over the slew limit after
the ECO's route are then split on their routed wires (``b0_split``). The
changes in the release run of 09a31fa (run record engine-b0-eco):

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - slew buffers added (ECO, split)
     - none
     - 195, 3
   * - cells resized
     - none
     - 76
   * - threshold swaps
     - none
     - none
   * - instances moved
     - none
     - 57 of 10,723 (0.53%), no macro
   * - hold buffers added
     - none
     - 0
   * - signal nets routed again
     - none
     - 503 (497 by the ECO, 6 by the split), no clock net
   * - cell area
     - 1,276.6 um2
     - 1,299.0 um2
   * - setup slack at SS (sign-off)
     - +9.8 ps
     - +10.1 ps
   * - hold slack at FF (sign-off)
     - +9.7 ps, 5 ps uncertainty
     - +5.2 ps, 10 ps uncertainty
   * - worst slew at SS (sign-off)
     - 114.8 ps, within 120 ps
     - 85.6 ps, within 90 ps

Pins, pin order, outline, macros and the clock tree's cells and
connections are kept, every net that the ECO does not change keeps its A0
wires, and the B0 netlist is proved equivalent to A0's.

The top's B0 runs the same scripts on a copy of the top's A0 database with
the B0 engines' views (``make LEVEL=pequin_ece b0_handoff``). The ECO and
the split route the touched nets globally on their own, setup paths
within 2 ps take a faster threshold, and a flop whose output stays over
the limit may take LVT (A0 keeps every flop at RVT). In the release run
of 09a31fa it added 1,634 cells, moved 109 of 38,134 instances (0.29%)
and routed 2,897 signal nets and no clock net again; its netlist is
proved equivalent to A0's, and its sign-off read setup +4.8 ps, hold
+3.3 ps at FF with 10 ps of uncertainty, worst slew 86.5 ps and port skew
32.9 ps at FF (run record top-b0-eco).

Known limits and open items
---------------------------

The README, section Verdicts, gives the verdicts of the latest build and
the run that made them. Open for the delivered design:

- Both levels pass sign-off at A0 and B0, with the release bars, in the
  clean build of 617f15e (release 1.2, run record build-617f15e). The
  design as a whole is not signed off, because the starting utilization
  check fails.
- Starting utilization 50.75% against 52% (an own check). The die,
  28,143 um2, meets the 28,200 um2 goal.
- The four-state reset simulation simulates the engine from Yosys's
  translation of its RTL, since Icarus 13 does not elaborate one line of
  the engine. It passes on main, also inside the clean build of 9d41079
  (run records reset-sim-translation and build-9d41079).
- The top's register bench and the check that named one-line RTL faults
  fail one of its runs pass on main. The register bench runs in the
  sign-off command's coverage and mutant checks, on the RTL only, never
  on a netlist (run records register-bench-faults and build-9d41079).

Limits that stay with the delivered engine:

- Four engine mutants survive the engine's A0 sign-off. Read against the
  word link's order, three change nothing that a port shows, and one loses
  held-lane hits after odd gaps, which only costs drain cycles. This was
  not proved (run record a0-signoff-617f15e).
- The bench's port checks do not see a skew of one cycle between a port's
  reset and the reset of the unit behind it (run record core-reset-tree).
- The top's timing at sign-off reads the engine through its timing model,
  so the top's slack leaves out the paths inside the engines. The flat
  timing check links both netlists with their SPEF, at A0 and at B0, and
  stands in for that. It reads each net across an engine's edge with the
  top's extraction only, without the engine's own wire on it (up to
  2.4 fF).
