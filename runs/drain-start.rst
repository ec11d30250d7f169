Drain start and grant spacing
=============================

The first run of the bench on the whole RTL passed every check but measured
28.59 bytes per cycle on the sustained 16+4 workload, against the bar of
32.0. The bench offered a beat in every cycle of the steady state, so the
whole loss was ``ing_tready`` low:

::

   steady-state window: 4799 cycles, 4287 beats, 0 cycles with no beat offered, 512 cycles with ing_tready low
   FIGURE ingress_bytes_per_cycle 28.59

At k = 16, m = 4 an engine's bank read port is fully used: its 64 drain reads
must fall in the 64 read-free cycles of fragment 0 of its next stripe, which
follows the last beat directly. The merge unit started a drain only once the
stripe's last beat had left its staging entry, and the engine held a drain
read while any word of the same context was in its pipeline. The first few
read-free cycles of every stripe were lost, the drain overran into cycles
with no free read, and after 16 cycles ``word_hold`` stopped the engine and,
through the shared ingress, every engine.

Fixes:

- The merge unit starts a drain as soon as the stripe owes no beats. A request
  waits only while a staging entry holds a beat of the same context and
  offset.
- The engine holds a drain read only for a word of the same context and beat
  in its input or product register.
- With only those two changes the workload reached 30.99 bytes per cycle.
  The rest was lost when the merge unit changed engine, because it waits for
  every answer first and grants 16 m apart leave the drains end to end. Grants
  are now 16 (m + 1) cycles apart.

.. list-table::
   :header-rows: 1

   * - change
     - workload (bytes per cycle)
     - cycles with ing_tready low in the window
   * - none
     - 28.59
     - 512 of 4,799
   * - drain start and engine hold by offset
     - 30.99
     - 140 of 4,427
   * - grants 16 (m + 1) apart as well
     - 32.00
     - 0 of 4,335

A variant that kept the old drain start, with the finer engine hold and the
wider spacing, measured 30.75, which confirmed that the drain start is the
main cause. The lockstep and interleaved runs did not move (27.12 and 26.4):
they break the ingress protocol of the interface specification, and the
interleaved order stays open against the same bar.

The early drain start hid the landing of the last beat from the latency
run, whose first egress beat no longer waited for it. The run now makes the
last owed beat of its stripes one at offset 0, which the drain reads first,
and measures 14 cycles to egress, 9 after the 5-cycle drain path.
