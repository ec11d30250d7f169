Register bench and named RTL faults
===================================

Two one-line faults in ``rtl/apb_bridge.sv`` pass every run of the top's
bench (below):

.. list-table::
   :header-rows: 1

   * - fault
     - line
     - as written
     - changed to
   * - ``drop_seen_reset_lost``
     - 398
     - ``drop_seen <= 1'b0;``
     - ``;``
   * - ``owed_bit_12_set``
     - 303
     - ``9'd6: read_value = {4'd0, recon_owed, 4'd0, encode_owed};``
     - ``9'd6: read_value = {4'd0, recon_owed, 4'd1, encode_owed};``

Both show at the ports of ``pequin_ece``:

- Without its reset, ``drop_seen`` keeps through a core reset the value
  that it held when the bridge's reset arrived. A stray beat (one that
  matches no context) whose ``drop_pulse`` reaches ``drop_seen`` in the last
  cycle before the reset is then counted in the first cycle after it, and
  ``DROP_COUNT`` reads 1 where its reset value is 0 (interface
  specification, section Registers).
- Bit 12 of ``OWED`` is not in the register table, so it must read 0
  (interface specification, section Registers: bits that the table does
  not list read 0). The top's bench compares ``OWED`` under the mask
  ``0x0FFF_0FFF`` only, and no other run reads it.

The top's bench is the locked one, so the missing tests are a bench of
their own, ``tb/pequin_ece_regs_tb.sv``, an extra bench of the top's
sign-off configuration with two runs:

- ``fields``: every listed register read over all 32 bits after power-up;
  ``RECON_OWED_LIMIT`` written with all ones and with ones above bit 11;
  ``DROP_COUNT`` and ``DESC_ERROR_COUNT`` with counts in them and after a
  clearing write; ``OWED`` and ``STATUS`` with an encode stripe (k = 15)
  and a reconstruction stripe (k = 16) granted and owing all their beats,
  after half of the encode stripe's beats, and after both complete.
- ``drop_reset``: a stray beat presented for one cycle and a core reset
  that falls from six cycles before it to thirteen cycles after it, twenty
  offsets; after each reset ``DROP_COUNT`` must read 0. Before the sweep a
  stray beat with no reset after it is seen to count once, and after it
  counting goes on.

The bench drives inputs at falling edges of ``clk`` and counts transfers,
credits and completions at rising edges.

``checks/bench_faults.py`` copies the RTL once per fault with the one line
changed, builds the register bench with Verilator on the RTL as written
and on each copy, and runs both runs. The RTL as written must pass every
run and each fault must fail one. ``make check_bench_faults`` and its bad
input (``tests/cases/checks/bench_faults_unseen.toml``, a changed comment)
run in ``make ci`` and among the own checks of ``make signoff``:

::

   bench pequin_ece_regs_tb: 2 runs at 0.943 ns, 2 faults
   variant                      test=fields,seed=1       test=drop_reset,seed=2
   as_written                   pass                     pass
   drop_seen_reset_lost         pass                     fail
   owed_bit_12_set              fail                     pass
   FIGURE bench_faults_caught 2
   PASS bench_faults: all 2 faults fail a run of pequin_ece_regs_tb, which passes on the RTL as written
   case bench_faults: missed as expected: FAIL bench_faults: 1 of 1 faults pass every run of pequin_ece_regs_tb: comment_changed

The failing lines on the faulty copies:

::

   drop_seen_reset_lost, drop_reset:
   ERROR: DROP_COUNT after a core reset that fell at cycle -1 from the stray beat reads 0x00000001, expected 0x00000000
   owed_bit_12_set, fields:
   ERROR: OWED after power-up reads 0x00001000, expected 0x00000000
   ERROR: OWED with both stripes granted reads 0x010010f0, expected 0x010000f0

``drop_reset`` fails at the same single offset, and only there, for
Verilator start seeds 1 to 8; ``fields`` and ``drop_reset`` pass on the
RTL as written at the same seeds. The core reset reaches the bridge and
the ingress unit four rising edges after ``rst_n`` falls (the
synchronizer's two plain stages and two copies of the reset tree), so the
offset at which the fault shows is fixed by the RTL.

The same two faulty copies were built with the top's bench as the
sign-off command builds it (its command line, with the copies' files in
place of ``rtl/``), and all twelve runs printed BENCH PASS on each, with
``+verilator+seed+1`` as the command gives. The top's bench still misses
both faults; the register bench is what catches them.

With the register bench in the configuration, ``signoff run
signoff/pequin_ece.toml --only lock,design,bench,coverage,mutants -j 4``
on the working tree that became the commit of this record passed all five
checks: bench 16 of 16 items, coverage 100% of lines and branches by the
design's own bench alone (one point left out, the bridge's unused fourth state code), mutants 27 of 30
of all drawn (survivors 0, 20 and 24, all in ``gf_engine``) and 19 of 20 of
control (survivor 99, in ``gf_engine``). The draw is the sign-off
command's and holds neither named fault.

In the clean build of 9d41079 (run record build-9d41079) the top's A0
sign-off ran the register bench's two runs in its coverage and mutant
checks and passed (SIGNOFF PASS, 28 passed), with the same mutant
survivors. Its bench and gate-simulation checks ran the design's own
bench alone, so the register bench has run on the RTL only, never on a
netlist. The fault check builds the bench with the project's clock gate
model (``checks/icg_model.v``), not with the model that the sign-off
command writes for the kit's cell.
