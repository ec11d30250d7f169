A0 sign-off of 617f15e on the layout of 2931f93
================================================

Two runs of the locked engine bench had kept the engine's A0 open in every
build since the held lanes. Both streamed beats at one slot and offset
beside drain requests, and took it that such a stream reads the banks in
every cycle:

::

   hold:  word_hold never rose, where the run expects it 18 cycles after the request
   reset: drain beat with no request outstanding

With the held lanes a word of the same slot and offset reads no bank, so
every other cycle was free and the requests were served early, as the
interface specification (Ports of gf_engine) allows. In 617f15e the locked
bench streams two offsets of slot 1 in turn (9 and 10 in ``hold``, 7 and 8
in ``reset``), both written before the stream starts, so every word reads a
bank. Its checks are unchanged. The rows ``gf_engine:coverage:run`` and
``gf_engine:mutants:run`` left ``signoff/pending``.

Only the bench changed, so we signed off the A0 configurations again on
the layout of the clean build of 2931f93 (run record build-2931f93), from a
checkout of 617f15e with a copy of that build folder, ``-j 4``, the engine
first, since the top's levels check reads the engine's report:

::

   signoff run signoff/gf_engine.toml -j 4 --record
   signoff run signoff/pequin_ece.toml -j 4 --record

.. list-table::
   :header-rows: 1

   * - configuration
     - build of 2931f93
     - 617f15e on the same layout
   * - ``gf_engine``
     - SIGNOFF OPEN (24 passed; coverage and mutants listed)
     - **SIGNOFF PASS** (27 passed)
   * - ``pequin_ece``
     - SIGNOFF OPEN (27 passed; levels open)
     - **SIGNOFF PASS** (29 passed)

Both runs recorded the same figures as the build of 2931f93, so
``runs/signoff.csv`` did not change (engine setup +4.5 ps, hold +9.9 ps;
top setup +3.2 ps, hold +9.5 ps). The engine's coverage is 100% of lines
and branches, and its mutants 86.7% of all and 80.0% of control. These
survive:

::

   survivor 14 (all): held_valid[0] stuck at 1 in 'or', in the logic of held_valid (Yosys's $or, pin A, bit 0 of 2)
   survivor 22 (all): rtl/gf_engine.sv:128: held_valid[0] inverted (Yosys's $dff, pin Q, bit 0 of 2)
   survivor 95 (control): rtl/gf_engine.sv:133: '!input_lane[0]' stuck at 1 in 'input_valid && !input_lane[0]', in the logic of held_tag
   survivor 109 (control): rtl/gf_engine.sv:289: 'queue_entry[entry] <= 7'd0' stuck at 0, in the logic of queue_entry

Every bench run, the engine's own and held-lane benches included, let
them pass (``mutants.csv`` of the run). Reading the RTL against the word
link, which sends a beat's four words in consecutive cycles, lanes 0 to 3,
we find no legal order that shows 14 or 95, and 22 shows only as lost
cycles. None of this was proved:

- Survivor 95 lets lanes 1 and 3 set the held tags. Lane 1's slot and beat
  are always those that lane 0 set in the cycle before, so the tag does
  not change.
- Survivor 14 holds ``held_valid[0]`` at 1 after a reset, with a tag of
  slot 0, beat 0. A hit counts only on a touched beat, and the first word
  of every beat is lane 0's, which sets the tag and the held word.
- Survivor 22 inverts the flag's output, so it toggles in every cycle
  without a lane 0 word. A lane 0 word after an odd gap then loses its hit
  and reads its bank, which holds the same word. The data stays right and
  a freed cycle is lost. The held-lane bench bounds the drain's time only
  in its offset-by-offset stream, where lane 0's words come every four
  cycles.
- Survivor 109 changes a reset value of the request queue that no port
  shows before the entry is written.

The top's run left four
survivors in the engine (an enable of the accumulate gate during reset,
``word_hold``, a bit of ``queue_age`` and its reset value).

Release bars
------------

Both A0 configurations were then run with ``--release`` on the same
folder, from the same checkout. Its lock and record checks compare the
checkout with the locked files and with ``runs/signoff.csv``:

::

   SIGNOFF PASS gf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pequin_ece: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This signs off every configuration on the layout of 2931f93, but not in
one clean build, which needs ``make signoff`` of this bench from a fresh
clone. The own checks were not run again, since nothing that they read
changed.
