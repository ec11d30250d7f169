Clean build of 2931f93
======================

We ran ``make signoff`` of 2931f93 from a fresh clone with an empty build
folder, from 16:25, at four threads for the engine and eight for the top.
Against the build of 6a3758a it brings the shift-mode crossing entries to
the top's B0 configuration as well (f093cdd), and the timing views written
without the output load with the top's early derate of 0.89 on the
engine's arcs (2931f93, run record engine-view-hold). Every stage ran from
nothing.

Verdicts
--------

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
     - SIGNOFF PASS (27 passed)
     - none
     - +4.8, +2.7
   * - ``pequin_ece``
     - SIGNOFF OPEN (27 passed)
     - levels (the engine's listed items)
     - +3.2, +9.5
   * - ``pequin_ece_b0``
     - SIGNOFF PASS (29 passed)
     - none
     - +4.1, +1.4

The engine's netlist came out the same as in the build of 6a3758a, and its
B0 ECO moved the same 7 cells, so the frozen list of 3dec26a held. Its
new fast view gives ``drain_data[134]`` 184.6 ps from ``clk`` at 1.44 fF,
where the build of 6a3758a had 198.6.

The top's layout differs from that of the build of 6a3758a, since its
constraints and the engine's views changed (where it first differs was not
read). After the route its
setup read -5.3 ps on the flow's estimate, the A0 ECO took it to -3.6 ps on
six endpoints from ``desc_valid``, and the swap stage gave 36 cells on that
path a faster threshold (+3.1 ps on the flow's estimate, +3.2 ps in
sign-off). The hold-buffer share of the whole block is 3.60% (3.55% in the
build of 6a3758a).

The top's B0 ECO added 48 hold and 1,479 slew buffers and resized 103
cells. Its detailed route stopped twice on a pin without access (DRT-1231,
``g_engine[1].u_engine/word_valid`` and
``u_merge_unit.buffer_data[274]_reg/SE``), and after the retries the router
reported 7,419 markers at each iteration up to the 64th. The split's route
stopped once and ended at 234. Sign-off's routing and drc checks passed on
the final layout and give 0 router markers, as in the run record
top-b0-split-retry.

Own checks
----------

::

   PASS flat_timing: worst flat setup 4.2 ps, hold 9.3 ps, none negative; 4 sessions (func,shift at SS,FF)
   PASS flat_timing_b0: worst flat setup 4.8 ps, hold 3.1 ps, none negative; 4 sessions (func,shift at SS,FF)
   FAIL utilization: 50.75% of the top's core at synthesis against the starting 52% (passes from 51.5% to under 52.5%); engine alone 72.00%
   PASS slvt: 0.57% of 77974 cells are SLVT (at most 32%); top 1.14%, engine 0.08%
   PASS hold_buffers: hold buffers are 3.60% of the block's cell area (at most 10% in the block and at each level); top 4.88%, engine 2.29%
   PASS ir_sum: summed static drop VDD 1.806%, VSS 1.769% (at most 3% per rail; top plus engine)
   ERROR reset_sim: cannot run: iverilog: rtl/gf_engine.sv:368: error: A reference to a net or variable (`accumulate_lane['sd1]') is not allowed in a constant expression.

Flat timing's worst hold at B0 is now inside engine 0 (``held_word[9]_reg``
to ``held_word[258]_reg/SI``, +3.1 ps), and its worst setup at both
revisions is from the input ``desc_valid``. The top's B0 sign-off reads
+1.4 ps of hold at FF, from the input ``scan_in[11]``.

Paths from ``scan_en`` in the sign-off timing of shift mode
(``flow/scan_enable_report.py``):

::

   gf_engine shift FF hold       1149 endpoints from scan_en (pins SE), worst +11.1 ps at accumulate_data[35]_reg/SE
   gf_engine_b0 shift FF hold       1149 endpoints from scan_en (pins SE), worst +2.8 ps at accumulate_data[35]_reg/SE
   pequin_ece shift FF hold       8087 endpoints from scan_en (pins SE, scan_en), worst +24.8 ps at port_push_data[5]_reg/SE
   pequin_ece shift SS setup     16174 endpoints from scan_en (pins SE, scan_en), worst +1895.6 ps at u_merge_unit.gather_east[0]_reg/SE
   pequin_ece_b0 shift FF hold       8087 endpoints from scan_en (pins SE, scan_en), worst +15.5 ps at port_push_data[5]_reg/SE

Every own check's bad input was refused but the reset simulation's (exit 2
where a miss is expected); the B0 checks', the scan shift's and the
hand-off SDC's cases were refused as well.

Release bars
------------

``signoff/pequin_ece_b0`` and ``signoff/gf_engine_b0`` were run with
``--release`` from a2e22a4, which records this build's figures in
``runs/signoff.csv``, on this build's folder:

::

   SIGNOFF PASS gf_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pequin_ece_b0: 31 passed; not applicable: antenna, rebuilt, faults

The A0 configurations were not run with ``--release``, since each has an
open item.
