Post-route ECO: nets over the slew limit split on their routes
==============================================================

In the clean build of 6225b7a the top's A0 post-route ECO left 75 pins over
the 120 ps slew limit at SS, against 84 before it, and sign-off's
electrical check failed on them. Setup and hold were met. The engine's ECO
left no pin over the limit.

::

   eco_before_electrical.txt (84 pins), first line
   g_engine[3].u_engine/word_coef[19]    120.00  147.34  -27.34 (VIOLATED)
   eco_after_electrical.txt (75 pins), first lines
   wire25358/A                           120.00  281.38 -161.38 (VIOLATED)
   wire25469/A                           120.00  274.34 -154.34 (VIOLATED)
   sign-off of the top, electrical group
   fail slew/func/SS: 75 pins over; worst wire25358/A 0.2814 ns (at most 0.12), wire25469/A 0.2743 ns (at most 0.12)
   fail slew/func/TT: 39 pins over; worst place18000/A 0.2476 ns (at most 0.12), wire25469/A 0.2434 ns (at most 0.12)
   fail slew/func/FF: 30 pins over; worst place18000/A 0.2397 ns (at most 0.12), wire25469/A 0.2281 ns (at most 0.12)

Cause
-----

The ECO's repair placed buffers in the south channel under engines 2 and
3 (x from 235 to 278 um, y from 0.5 to 11.9 um), which is crowded. The global router's incremental mode then sent the touched nets
round the engine through the north channel. The guides of net18013, from
``place18013/Y`` at (272.9, 9.7) to ``wire25358/A`` at (245.6, 8.1), run
from y = 0 to 79 um. Its routed wire is 199 um long for 27 um between the
pins, with 34.4 fF and 3.16 kOhm in the ECO's extraction. The repair had
judged these nets on their placement estimate, so it could not see the
detour. The B0 ECO met the same kind of detour at the top (run record
top-b0-eco), and its split stage mends the nets that stay over the limit.

Fix
---

- A new stage ``eco_extract`` extracts ``eco.odb`` in a session of its own,
  as ``route_extract`` does for ``route.odb``, and writes ``eco.spef``.
  Both run flow/extract.tcl, which now takes the stage's name. On both
  levels ``eco.spef`` equals the ECO stage's own ``eco_after.spef``,
  header aside.
- A new stage ``split`` (flow/split.tcl) reads ``eco.odb`` with that
  extraction and the level's own constraints. If no pin is over the limit,
  it copies ``eco.odb`` to ``split.odb`` unchanged. Otherwise every signal
  net with a pin over the limit less 5% (114 ps) is split on its routed
  wire as in the B0 split: a ``BUFx4f_ASAP7_75t_L`` goes at the placeable
  point nearest the middle of the path to the farthest such pin, with one
  more for every 60 um of that path. The buffers are legalized with every
  other cell locked, and only the nets whose pins changed are routed again.
- The wire graph, the buffer placement, the net selection and the route of
  the touched nets moved from eco/split.tcl and eco/timing.tcl into
  flow/split_nets.tcl, which both splits source. The B0 stages keep their
  steps and file names.
- ``finish`` reads ``split.odb``. The B0 finish still reads the swap
  stage's ``eco.odb``, and the script is told which one by its caller.

Result
------

We ran the new stages and ``finish`` on copies of the clean build's
``eco.odb`` for both levels, through flow/stage.sh with the Makefile's
command lines, on four threads. The before column is the clean build's
finish.

::

   split: 75 pins over the limit, 121 buffers on 52 nets over the limit less 5%
   guide detours: 0 nets over 20 um, 0 over 40 um (173 nets)
   [INFO DRT-0199]   Number of violations = 708.
   [INFO DRT-0199]   Number of violations = 66.
   ...
   [INFO DRT-0199]   Number of violations = 0.

   net18013 place18013 1 199.2 281.4 split25751 at 235.92 11.22, split25752 at 242.30 78.80, split25753 at 272.27 72.37

.. list-table::
   :header-rows: 1

   * - figure (top)
     - clean build, finish from eco.odb
     - finish from split.odb
   * - pins over 120 ps at SS, final extraction
     - 75
     - 0
   * - worst slew at SS
     - 281.4 ps (``wire25358/A``)
     - 113.0 ps (``g_engine[3].u_engine/word_data[48]``)
   * - nets split, buffers added
     - none
     - 52, 121
   * - signal and clock nets routed again by the split
     - none
     - 173 and 0
   * - router's markers at the end of the stage
     - 0 (ECO)
     - 0 (split, 1 after its 5th iteration)
   * - setup WNS at SS
     - +15.4 ps
     - +15.4 ps
   * - hold WNS at SS and FF
     - +14.3 and +7.8 ps
     - +14.3 and +7.8 ps
   * - worst setup slack at SS through the 75 pins
     - +88.2 ps
     - +77.6 ps
   * - cell area
     - 5,732.3 um2
     - 5,746.4 um2
   * - stage times
     - not applicable
     - eco_extract 24 s, split 817 s, finish 72 s

Sign-off's electrical, slack and routing groups (``signoff run --only
electrical,slack,routing``) pass on the new final database of the top.

::

   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        42 of 42 items passed, 285 s
   PASS  routing      6 of 6 items passed, 320 s
   slew/func/SS: 0 pins over; worst g_engine[3].u_engine/word_data[48] 0.113 ns (at most 0.12)
   slew/func/FF: 0 pins over; worst _22468_/A1 0.08649 ns (at most 0.12)

On the engine no pin was over the limit. The split stage wrote
``split.odb`` as a copy of ``eco.odb``, and the finish wrote a
``6_final.odb`` byte for byte the same as the clean build's, with the same
timing and electrical reports. Its three stages took 13, 16 and 21 s.

The B0 split with the shared procs ran on the engine's B0 ``routed.odb``
of the same build. It placed the same three buffers and wrote a
``split.odb`` byte for byte the same as the clean build's, with the same
reports and swap list, in 418 s. The B0 finish, now told to read the swap
stage's ``eco.odb``, wrote the same ``6_final.odb`` as the clean build.

The split nets keep the detours of the ECO's global route, now with
buffers along them, and the worst setup slack through the 75 pins fell by
10.6 ps. The incremental global route itself was not changed.

Not checked
-----------

- The other sign-off groups (DRC, LVS, equivalence and the rest) were not
  run, and gds, abstract and handoff were not run from the new final
  database. The B0 stages, which start from the A0 final database, were
  not run on it either, and the top's B0 split was not run with the
  shared procs.
- ``make`` was not run over the chain. The upstream stages' content hashes
  differ from the clean build's, because the flow changed since 6225b7a,
  and a run would have rebuilt the top from synthesis.
- The release builds run the top on eight threads, and the split's
  detailed route may come out differently there.
- The clock pin latency of one engine at SS rose from 170.7 to 173.9 ps
  on the new extraction, although no clock net was routed again. The
  cause was not looked for.
