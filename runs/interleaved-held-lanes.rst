Held lanes for the interleaved order
====================================

Release 1.1 measured 26.37 bytes per cycle with fragments sent offset by
offset, against the goal of 32.0. Run record interleaved-drain traced the
loss to the engine's read port: at k = 16, m = 4 the accumulation reads the
banks in 960 of a stripe's 1,024 word cycles, and the 64 free cycles come
as 16 runs of four, too sparse for a job-order drain of 64 reads. We made
read-free cycles instead of adding storage on the merge side. In the
interleaved order a lane's next word has the same slot and beat as its
last one, so an engine that keeps what a lane last wrote can accumulate
that word without a bank read.

Bench probe
-----------

The first version held all four lanes. To find how many lanes the goal
needs, the same RTL was run with the tag match allowed only on some lanes
(a local edit, not committed). ``signoff run signoff/pequin_ece.toml
--only design,bench`` on each:

.. list-table::
   :header-rows: 1

   * - lanes held
     - interleaved (bytes per cycle)
   * - none (release 1.1)
     - 26.37
   * - 0
     - 30.11
   * - 0 and 1
     - 32.00
   * - 0 and 2
     - 32.00
   * - all four
     - 32.00

With one lane a drain reads every fourth cycle, 256 cycles a drain, and the
four drains of a round fill the merge unit's time. Two lanes are the least
that reaches the goal. Lanes 0 and 2 spread the free cycles evenly.

Attempts
--------

Each attempt was judged at the bench and at the engine's synthesis,
placement and global route (``make LEVEL=gf_engine global_route``, four
threads, release 1.1's flow and outline). Every bench run passed, and every
attempt gives 32.00 for the workload, 27.12 for the lockstep start and 9
cycles of beat latency, as release 1.1 does. The top's own logic is
unchanged (23,149 cells and 3,861 um2 at synthesis).

.. list-table::
   :header-rows: 1

   * - attempt
     - interleaved
     - engine cells, flops, area at synthesis (um2)
     - scan chain
     - placed utilization, setup WNS (ps)
     - global route
   * - release 1.1
     - 26.37
     - 7,952, 783, 1,037
     - 392
     - 75.5%, +110.8
     - no overflow, +20.8 ps, hold +5.0 ps
   * - 1, all four lanes held
     - 32.00
     - 9,873, 1,832, 1,449
     - not reached
     - detailed placement failed (DPL-0036), 99.1% at global placement
     - not reached
   * - 2, lanes 0 and 2 held
     - 32.00
     - 9,308, 1,308, 1,255
     - 654
     - 84.2%, +93.9
     - 147 tracks over on the first route, -47.3 ps, stopped (GRT-0232)
   * - 3a, as 2 with coefficients in bank order and data registers without reset
     - 32.00
     - 8,289, 1,304, 1,170
     - 652
     - 81.1%, +96.2
     - no overflow, -2.7 ps, hold +3.8 ps
   * - 3b, as 3a with the multiply in the accumulate cycle
     - 32.00
     - 8,461, 1,144, 1,132
     - 572
     - 79.0%, +109.9
     - no overflow, +10.4 ps, hold +6.5 ps

Attempt 1 adds 1,049 flops and 412 um2 to an engine that stood at 75.5%,
and the placer had no room left:

::

   [INFO GPL-0019] Utilization:                    99.066 %
   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [ERROR DPL-0036] Detailed placement failed.

Attempt 2 placed, but its first global route overflowed on M4 over the
bank row and the repair stopped on congestion:

::

   M4               58372         27023           46.29%             2 /  0 / 112
   Total           237247        119170           50.23%             4 /  5 / 147
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Attempt 3 cut what the held lanes made room for. The lane select on the
products (256 bits of 4:1 select) became a select on the coefficients (32
bits), the input and product data registers lost their reset, and the
product's bank rows came from its lane. That routed globally without
overflow (3a), but its two scan chains held 652 flops each, over the
plan's 600, and an engine has only two chain bits, which the locked engine
bench fixes. The macro's read data leaves 218 ps after its clock, and the
accumulate stage had most of its cycle spare, so 3b moves the multiply
into that cycle and registers the 64-bit word and four coefficient bytes
(96 flops) instead of the four 64-bit products (256). The read data still
meets one select and the XOR.

Detailed route
--------------

Both versions of attempt 3 went on to the engine's detailed route (64
iterations at most, four threads):

.. list-table::
   :header-rows: 1

   * - engine
     - markers after iterations 0, 1, 2, 3, 4
     - end
   * - release 1.1 (release run of 09a31fa)
     - 1,314, 155, 134, 15, 3
     - none at the 10th iteration
   * - 3a (81.1%)
     - 1,789, 370, 273, 21, 12
     - 1 from the 20th to the 34th, stopped
   * - 3b (79.0%)
     - 1,667, 382, 221, 16, 7
     - none at the 30th iteration (1,742 s)

The tail of 3b stood at bank 0's pin edge (a short between the macro and
``banks[0].ram.read_data[37]`` on M4 at x = 8.82 um), where the held words'
logic meets the bank pins. The route converges, but three times slower
than release 1.1's.

On 3b's routed layout (extracted, SS, before the post-route ECO) the paths
that the change touched read:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - what it passes
   * - input register to a bank's read address or enable
     - +151.5
     - ``input_lane`` through the tag and touched select and the address select
   * - bank read data to bank write data
     - +350.3
     - the macro's 239.8 ps, an inverter, the select and three XNOR levels
   * - accumulate register to bank write data (the multiply)
     - +85.1
     - the coefficient powers and the XOR tree, launched 118 ps after the
       bank's early clock
   * - held-lane clock gate enables
     - +391.3
     - the accumulate register's lane and valid bits

The multiply is now the engine's longest path inside the core, because the
banks are clocked early for their hold time while the accumulate register
is not. The port paths (``word_*`` to the input register) stay the
engine's worst, as in release 1.1.

Benches
-------

The top bench passes every run on attempt 3b, and the engine's new
held-lane bench (six runs: a lane's next word 4 to 24 cycles later, the
interleaved order in both slots, tags that differ only in the slot, a
reset in mid-traffic, drains that meet a hitting word, and ``word_hold``)
passes too. It failed, as it should, on four faults put into a copy of the
RTL: the tag compare without the slot bit, the held words loaded from the
product, a hit taken on a first touch, and lane 0's valid bit inverted.

Two runs of the locked engine bench fail:

::

   ERROR cycle 155: word_hold rose 40 cycles after the request, expected 18
   BENCH FAIL: 1 errors
   ERROR cycle 63: drain beat with no request outstanding
   BENCH FAIL: 1 errors

The ``hold`` run sends 13 beats at slot 1, offset 9 and expects a drain
request for slot 0 to wait until ``word_hold`` rises 18 cycles later. The
``reset`` run makes requests beside such a stream and resets the engine
four cycles later, expecting none to be answered. Both take it that a
stream at one offset reads the banks in every cycle. With the held lanes
every other word of that stream needs no read, and the engine serves the
request at once, which is the behaviour that the interleaved order needs:
the stream of the ``hold`` run is what an engine sees at each offset of an
interleaved stripe. No engine can serve the interleaved order's drains and
still hold this request for 16 cycles, so the two runs are listed
(``signoff/pending``) and stay in the configuration. The sign-off
command's coverage and mutants checks of the engine stop at the first
failing run, so at the engine level both are open. The top bench, which
the engine's configuration also runs, passes.

The reference model has no notion of cycles, so the held lanes change
nothing in it. The interface specification's table of arrival orders now
gives 32.00 for the interleaved order, with the limits of rows H3 and H4
of the design review.

What was not checked
--------------------

The orders other than the bench's interleaved one (bursts of two or more
beats of a fragment, two stripes mixed on one engine, smaller k against m)
were not run; the plan's read-port budget gives what to expect. The probe
runs with some lanes held were bench runs only.
