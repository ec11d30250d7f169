Clean build of 617f15e
======================

We ran ``make signoff`` of 617f15e from a fresh clone with an empty build
folder, from 21:05 to 00:31, at four threads for the engine and eight for
the top, beside the A0 sign-off of run record a0-signoff-617f15e. Against
2931f93 only the locked engine bench changed (its ``hold`` and ``reset``
runs stream two offsets in turn). Every stage ran from nothing.

The layouts came out as in the build of 2931f93: the final DEF and netlist
of all four configurations are equal to that build's, byte for byte, and
so is the top's routed database. The top's route ended clean at its 11th
iteration, as before. The recorded figures equal those of
``runs/signoff.csv``, which did not change.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, hold at FF (ps)
     - release bars
   * - ``gf_engine``
     - **SIGNOFF PASS** (26 passed)
     - +4.5, +9.9
     - **SIGNOFF PASS** (28 passed)
   * - ``gf_engine_b0``
     - **SIGNOFF PASS** (27 passed)
     - +4.8, +2.7
     - **SIGNOFF PASS** (29 passed)
   * - ``pequin_ece``
     - **SIGNOFF PASS** (28 passed)
     - +3.2, +9.5
     - **SIGNOFF PASS** (30 passed, lock and record among them)
   * - ``pequin_ece_b0``
     - **SIGNOFF PASS** (29 passed)
     - +4.1, +1.4
     - **SIGNOFF PASS** (31 passed, lock and record among them)

The clone has no locked files beside it, so ``lock`` was not applicable
in the build, and its record check had nothing to compare. The release
bars ran afterwards from a checkout of 7c55651, which holds the same
design and record, beside the locked files, on this build's folder, where
lock and record are judged.

The top's B0 ECO route stopped twice on a pin without access (DRT-1231,
``g_engine[1].u_engine/word_valid`` and
``u_merge_unit.buffer_data[274]_reg/SE``) and the split's route once, as
in the build of 2931f93, and the router again reported 7,419 and 234
markers to the last iterations after the retries. Sign-off's routing and
drc checks pass on the final layout.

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

The scan shift of both levels, the B0 moves (7 and 78 instances), SLVT
and hold-buffer shares of both B0 revisions and the hand-off SDC of all
four configurations passed. Every bad input was refused but the reset
simulation's (exit 2 where a miss is expected), so ``make signoff`` ended
with an error, on utilization and the reset simulation.
