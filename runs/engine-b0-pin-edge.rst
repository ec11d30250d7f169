Engine B0: markers at bank 0's pin edge
=======================================

In the clean build of d3d63f6 the engine's B0 ECO left two router markers
at bank 0's pin edge, and sign-off failed on routing. The ECO's route held
them through all 64 iterations, and the split route after it kept them.

::

   b0_drc.rpt (final)
   violation type: Metal Spacing
     srcs: inst:banks\[0\].ram.macro net:bank_write_data\[236\]
     bbox = (8.8240, 27.8400) - (8.8690, 27.8640) on Layer M4
   violation type: Short
     srcs: inst:banks\[0\].ram.macro net:bank_write_data\[255\]
     bbox = (8.8210, 27.7440) - (8.8240, 27.7680) on Layer M4

Cause
-----

Each bit of the write data drives the bank's pin and the two held-word
flops of lanes 0 and 2. Of the 128 held-word flops of bank 0, 52 were
placed over the bank's north and south ends (x from 0.6 to 9.3 um), since
the logic column between banks 0 and 1 is full. Their write-data nets run
from there down the pin edge to the pins. ``bank_write_data[255]``, for
example, comes down M5 at x = 8.844 um, on the track just inside the
bank's edge (8.924 um), and drops to M4 at y = 26.65 um, where the via's
M4 pad lies within spacing of the bank's M4 obstruction (8.824 um).

The B0 ECO repaired slew to 81 ps (its 10% margin on the B0 limit of
90 ps). With 314 pins over 90 ps on the A0 extraction, that added 215
buffers, resized 107 cells, moved 92 and rerouted 573 nets, many of them
these write-data nets. The ECO routes only the touched nets and keeps the
A0 wires of all others, so the router found no other way down the edge.

Trials
------

Each trial ran on a copy of the build's A0 engine, at four threads.

- The A0 repairs before routing aimed at the B0 limit (25% margin at
  placement, the clock tree and the global route). The global route's
  setup fell from +10.4 to +5.3 ps, and the A0 detailed route itself held
  3 markers at bank 0's pin edge from its 27th to its 43rd iteration. It
  was stopped. A margin of 32% gave -12.1 ps at the global route and was
  stopped too.
- The B0 routes with M5 blocked on the two tracks inside each pin edge:
  with the 10% margin, 8 markers at the 28th iteration, stopped. With no
  margin the ECO's route came clean, but the split at 5% (31 buffers on
  118 nets) held 2 markers at bank 0 after 40 iterations. The blockages
  also cover A0 wires of 25 nets that pass over the edges on M5, so they
  were dropped.
- No repair margin and the split at 5% (trial D): the ECO's route came
  clean at its 7th iteration, with 140 nets. The split then put 32
  buffers on 117 nets over 85.5 ps, and its route held 5 markers at bank
  0's pin edge. With the split at no margin, it put one buffer on the one
  net over 90 ps that is not a port, and its route came clean at its 6th
  iteration. The 20 port pins over 90 ps and the pins within 3% of it were
  then mended by 61 Vt swaps, which keep the wires.
- A repair margin of 5% rerouted 260 nets and came clean, but its split
  at 5% took 5 buffers on 79 nets and had 70 markers after one iteration
  when trial D was chosen. It was stopped.

Fix
---

The engine's B0 repair and split now work to the B0 limit itself
(``b0_slew_margin`` and ``b0_split_margin`` in the engine's settings, 0).
The Vt swaps keep their 3% margin. The top keeps 10% and 5%, with which
its B0 passed in the same build. The frozen except list holds the ECO's
five moved cells, printed from the change report by eco/frozen_except.py.

Result
------

.. list-table::
   :header-rows: 1

   * - engine B0
     - build of d3d63f6
     - trial D
   * - pins over 90 ps before the ECO
     - 314
     - 314
   * - slew buffers, resized, moved
     - 215, 107, 92
     - 69, 11, 5
   * - nets routed again by the ECO
     - 573
     - 140
   * - ECO route
     - 2 markers after 64 iterations
     - 0 at the 7th iteration
   * - split
     - 6 buffers, 2 markers
     - 1 buffer, 0 at the 6th iteration
   * - Vt swaps
     - 0
     - 61
   * - flow's final setup, hold at FF, pins over 90 ps
     - +5.0, +3.3, 0
     - +5.9, +4.3, 0
   * - sign-off
     - FAIL (routing, frozen)
     - FAIL on record alone

``signoff run signoff/gf_engine_b0.toml`` on trial D's folder, with the
new except list, passed 28 checks, routing and frozen among them. It
failed only on record, which compares the figures with the run table of
release 1.1 (interleaved order 26.37, cell area 1,299 um2), since only the
clean build's run writes them anew.

::

   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 5 changes
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.005493 hold_slack_ns=0.004325 cells_moved=5 nets_rerouted=192
   slew/func/SS: 0 pins over; worst drain_data[32] 0.08728 ns (at most 0.09)

What was not done: the held-word flops still spill over the bank's ends,
and a placement that keeps them in the logic column was not tried. The
pin edge stays the engine's most crowded place, and a larger ECO there may
meet the same markers.
