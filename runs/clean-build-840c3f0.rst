Clean build of the flow of 840c3f0
==================================

Release 1.1 left the top's detailed route slow to converge at the core
grid's M5 straps, and commit 840c3f0 moved the north and south pins off the
strap pairs and the far clock sinks to a nearer leaf. Its trials had gone
only as far as the detailed route, so we ran ``make signoff`` of 6225b7a
(the flow of 840c3f0 with the interleaved goal in the top's locked limits)
from a fresh clone with an empty build folder, 15:49 to 18:00, at four
threads for the engine and eight for the top.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - failed or open
     - setup at SS, hold at FF (ps)
   * - ``gf_engine``
     - SIGNOFF PASS
     - 
     - +9.8, +9.7
   * - ``gf_engine_b0``
     - SIGNOFF PASS
     - 
     - +10.1, +5.2
   * - ``pequin_ece``
     - SIGNOFF FAIL
     - electrical (75 pins over 120 ps), goals (interleaved, listed)
     - +14.2, +7.8
   * - ``pequin_ece_b0``
     - SIGNOFF FAIL
     - goals: a pending row with nothing under it (the B0 limits of 6225b7a
       did not yet hold the interleaved goal, commit 10d80df adds it)
     - +14.6, +1.1

The engine came out as in release 1.1 (the same figures). The top's global
route equalled trial pinx2's (the same database checksum), and its detailed
route ended clean at the 8th iteration, against the 21st in release 1.1.
The post-route ECO then failed:

::

   [INFO RSZ-0034] Found 318 slew violations.
   [INFO RSZ-0038] Inserted 420 buffers in 313 nets.
   ECO: 648 cells new, resized or moved, 1173 nets touched
   wire25358/A                           120.00  281.38 -161.38 (VIOLATED)

Before the ECO 84 pins were over the limit, the worst at 147.3 ps, and
after it 75, the worst at 281.4 ps. The worst nets join two buffers in the
south channel under engines 2 and 3, 25 to 30 um apart (``place18013/Y``
at x = 272.9 um to ``wire25358/A`` at x = 245.6 um), yet their guides and
wires run from y = 2 um to y = 79 um: the incremental global route of the
touched nets found the south channel full and sent them round engine 2
through the north channel, about 34 fF and 3.2 kOhm of wire. Release 1.1's
ECO had started from 69 pins over and ended with none. The B0 stepping of
the same build split 50 such nets on their routes (55 buffers) and passed
every check but the stale pending row, so the routed nets can be repaired
where they run.

We keep the flow of 840c3f0: it routes the top in 8 iterations, with
better setup than release 1.1 (+14.2 against +5.4 ps). The A0 ECO's
detours were its open point. A split of the nets still over the limit
after the A0 ECO, as the B0 stepping does, fixes them on this build (run
record post-route-eco-split). Hold at FF after the B0 ECO fell to
+1.1 ps, the thinnest margin so far.

The own checks of the build all passed but the listed utilization (49.38%),
and every check refused its bad input. Flat timing gave +14.5 ps setup and
+7.2 ps hold, and the B0 top moved 122 of 38,210 instances (0.32%).
