Clean build of 9d41079
======================

``make signoff`` of 9d41079 ran from a fresh clone with an empty build
folder, from 15:16 to 22:11 on 2026-12-29, at four threads for the
engine and eight for the top. Against the build of 617f15e (release 1.2)
the design, constraints and flow are the same; what is new is the top's
register bench (an extra bench of the top's sign-off configuration), the
fault check ``check_bench_faults`` and the reset simulation's script,
which now simulates the engine from Yosys's translation of its RTL. Every
stage ran from nothing.

The recorded figures of all four configurations equal those of
``runs/signoff.csv``, which did not change. The databases of the earlier
builds are not on this machine, so the layouts were not compared byte for
byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, hold at FF (ps)
   * - ``gf_engine``
     - **SIGNOFF PASS** (26 passed)
     - +4.5, +9.9
   * - ``gf_engine_b0``
     - **SIGNOFF PASS** (27 passed)
     - +4.8, +2.7
   * - ``pequin_ece``
     - **SIGNOFF PASS** (28 passed)
     - +3.2, +9.5
   * - ``pequin_ece_b0``
     - **SIGNOFF PASS** (29 passed)
     - +4.1, +1.4

The clone has no locked files beside it, so ``lock`` was not applicable
and the record check had nothing to compare. No ``--release`` run was
made on this build.

The register bench in the top's sign-off
----------------------------------------

In the top's A0 sign-off the sign-off command ran the register bench's two
runs (``test=fields,seed=1`` and ``test=drop_reset,seed=2``) in its
coverage and mutant checks, and not in its bench and gate-simulation
checks, which ran the design's own bench alone (12 runs; gate simulation
24 items on the synthesized and final netlists). So the register bench
has run on the RTL only, never on a netlist. Results of that sign-off:

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 0 (all): rtl/gf_engine.sv:167: ...
           note: survivor 20 (all): rtl/gf_engine.sv:306: ...
           note: survivor 24 (all): rtl/gf_engine.sv:276: ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 99 (control): rtl/gf_engine.sv:290: ...
   SIGNOFF PASS pequin_ece: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The mutant draw and its survivors are those of the run in the record
register-bench-faults (27 of 30 of all, 19 of 20 of control, every
survivor in ``gf_engine``).

Routing
-------

At the top the A0 ECO route stopped twice on a pin without access
(DRT-1231, ``g_engine[1].u_engine/word_valid`` and
``u_merge_unit.buffer_data[274]_reg/SE``), routed 1,184 signal nets again
after the retries, and the router then reported 2,942 markers at every
iteration to its last; the split's route ended at 205. The A0 ECO left
-3.6 ps on the flow's estimate, and sign-off reads +3.2 ps after the swap
stage, as in the build of 2931f93. The top's B0 ECO route stopped on the same two pins, routed 2,689
signal nets and reported 7,419 markers to its last iteration; its split
stopped once (``word_valid``) and ended at 234, as in the builds of
2931f93 and 617f15e. Sign-off's routing and
drc checks pass on all four final layouts.

Own checks
----------

From the build's ``make own_checks``:

::

   PASS flat_timing: worst flat setup 4.2 ps, hold 9.3 ps, none negative; 4 sessions (func,shift at SS,FF)
   PASS flat_timing_b0: worst flat setup 4.8 ps, hold 3.1 ps, none negative; 4 sessions (func,shift at SS,FF)
   FAIL utilization: 50.75% of the top's core at synthesis against the starting 52% (passes from 51.5% to under 52.5%); engine alone 72.00%
   PASS slvt: 0.57% of 77974 cells are SLVT (at most 32%); top 1.14%, engine 0.08%
   PASS hold_buffers: hold buffers are 3.60% of the block's cell area (at most 10% in the block and at each level); top 4.88%, engine 2.29%
   PASS ir_sum: summed static drop VDD 1.806%, VSS 1.769% (at most 3% per rail; top plus engine)
   PASS reset_sim: all 8 control outputs known over 230 core cycles after both resets at their minimum length
   PASS bench_faults: all 2 faults fail a run of pequin_ece_regs_tb, which passes on the RTL as written

So the reset simulation and the fault check pass inside a clean ``make
signoff``, and of the own checks only utilization fails (listed). The
scan shift of both levels, the B0 moves (7 and 78 instances), the SLVT and
hold-buffer shares of both B0 revisions and the hand-off SDC of the
four configurations passed. Every bad input was refused, those of the
reset simulation and the fault check among them:

::

   case reset_sim: missed as expected: FAIL reset_sim: control outputs unknown after reset: ing_tready, ing_credit_valid, egr_tvalid, egr_tlast, cpl_valid, desc_ready (of 8, over 215 cycles)
   case bench_faults: missed as expected: FAIL bench_faults: 1 of 1 faults pass every run of pequin_ece_regs_tb: comment_changed

``make signoff`` ended with an error, on utilization alone.

The same two source-only checks also passed in a second fresh clone of
9d41079 with an empty build folder (``make check_reset_sim
check_bench_faults``), beside the build.
