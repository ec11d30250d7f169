Build with scan_en timed and flat timing at B0
==============================================

We ran ``make signoff`` of 6a3758a from a fresh clone with an empty build
folder, from 08:40, at four threads for the engine and eight for the top.
6a3758a leaves ``scan_en`` free in shift mode at both levels, keeps its
hold paths in the flow's optimizing stages, and adds the flat timing check
of the B0 revision (``flat_timing_b0``).

Pass 1 (6a3758a, then 3dec26a for the engine's B0 sign-off)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - failed or open
     - setup at SS, hold at FF (ps)
   * - ``gf_engine``
     - SIGNOFF OPEN (24 passed)
     - coverage and mutants (listed: two runs of the locked engine bench)
     - +4.5, +9.9
   * - ``gf_engine_b0``
     - SIGNOFF FAIL (26 passed), then SIGNOFF PASS (27 passed) from 3dec26a
     - frozen: the except list named the previous layout's 5 moved cells;
       this ECO moved 7 (eco/frozen_except.py)
     - +4.8, +2.7
   * - ``pequin_ece``
     - SIGNOFF FAIL (25 passed)
     - electrical (3 pins of one net over 120 ps at SS, worst split25811/A
       123.9 ps); crossings (181 shift-mode crossings unlisted); levels open
     - +9.4, +9.1
   * - ``pequin_ece_b0``
     - SIGNOFF FAIL (28 passed)
     - crossings (shift mode, as at A0)
     - +8.5, +2.7

The flow's hold repair now sees ``scan_en``: the engine's tree stage put
393 hold buffers in, the top's 3,266, and their final hold slack was
+10.0 ps at the flow's margin. The hold-buffer share stayed at 3.55% of the
block's cell area (own check, at most 10%).

Paths from ``scan_en`` in the sign-off timing of shift mode, printed by
``flow/scan_enable_report.py`` from each run's timing facts:

::

   gf_engine shift FF hold       1149 endpoints from scan_en (pins SE), worst +11.1 ps at accumulate_data[35]_reg/SE
   gf_engine shift SS setup      1149 endpoints from scan_en (pins SE), worst +4818.4 ps at drain_data[255]_reg/SE
   pequin_ece shift FF hold       8087 endpoints from scan_en (pins SE, scan_en), worst +19.6 ps at u_desc_port.next_data[7]_reg/SE
   pequin_ece shift SS setup     16174 endpoints from scan_en (pins SE, scan_en), worst +1894.3 ps at u_merge_unit.gather_east[0]_reg/SE
   pequin_ece_b0 shift FF hold       8087 endpoints from scan_en (pins SE, scan_en), worst +13.7 ps at u_desc_port.next_data[7]_reg/SE

At the top the setup rows count each endpoint against ``core_clk`` and
``apb_clk``; the ``scan_en`` pins are the four engines' inputs, timed
through the engine's model.

Shift mode now takes the capture cycles, so the crossings check met the
bridge's crossings and the reset bypass of test mode there, which had only
functional-mode entries. In shift mode ``scan_mode`` bypasses both reset
synchronizers, so the reset pins reach their domains' registers directly.

Own checks (pass 1): flat timing at A0 passed (setup +8.5, hold +8.7 ps);
the SLVT share, hold-buffer area, summed IR drop (1.81% VDD, 1.77% VSS),
scan shift of both levels, B0 moves (7 of 11,268 and 120 of 38,305) and
the hand-off SDC of all four configurations passed; utilization is listed
(50.75%); the reset simulation cannot run (listed). Every bad input was
refused, the new ``flat_timing_b0`` case among them, but the reset
simulation's. Flat timing of the B0 revision failed:

::

   FAIL flat_timing_b0: negative flat slack: hold func FF -0.1 ps, hold shift FF -0.1 ps; 4 sessions (func,shift at SS,FF)
   WORST min g_engine[1].u_engine/drain_data[134]_reg/QN u_merge_unit.gather_west[134]_reg/D -0.1

The same endpoint reads +18.1 ps in the top's B0 sign-off, which times the
engine by its B0 model. Flat, the launch clock runs through the engine's
clock gate and tree to 190.3 ps at FF, and the capture clock through the
top's long leaf branch to 257.3 ps, with 5.0 ps of common path credited.
Why the model's arc is 18 ps longer than the flat path was not found in
this build, and no repair was made; run record engine-view-hold finds it.

Pass 2 (d3affb7)
----------------

d3affb7 lists the shift-mode crossings and gives the swap stage slew swaps
on the split extraction. Its swap stage found the 3 pins over the limit
and swapped the one driver (``_22972_``, AOI21x1 to SLVT); 0 remained. The
engine's swap database came out byte for byte the same, so its later
stages stood. The engine's two sign-off runs passed again at 15:08
(``gf_engine`` OPEN as above, ``gf_engine_b0`` PASS). The top's A0
sign-off gave SIGNOFF OPEN with 27 checks passed, electrical and crossings
among them, and only levels open (the engine's listed items): setup
+9.4 ps, hold +9.1 ps, 167.9 mW. The top's B0 ECO, split, swap and hand-off
ended at 15:58. Its sign-off failed crossings on the same 181 shift-mode
crossings as pass 1, because d3affb7 had added the shift-mode entries to
the A0 configuration only (f093cdd puts them in one file that both read);
every other check that ended passed (bench, slack, electrical, routing,
LVS and more), and the run was stopped in drc at 16:01. Pass 2 therefore
has no B0 verdict, no B0 flat figure and no own checks.
