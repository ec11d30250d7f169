Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and who worked concrete cases through it.
A second reading of the plan added cases S1 to S5, a reading of the
split gather register added G1, and a reading of the descriptor link and
the core reset tree added D1 to D9, and a reading of the floorplan from
the budget tables, the narrower engine and the clock and scan gates added
F1 to F7. A reading of the plan's held lanes, with the requirements alone,
added H1 to H14 before the change was laid out. Each row gives the
failing case, its severity, what was done, and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At k = 16, m = 4 every bank read cycle of an engine is used. Engines
       that finish together drain one after another in job order, and all
       but the first stall, for about 27 bytes per cycle.
     - high
     - Engines are granted round-robin and grants are spaced by 16 (m + 1)
       cycles, so each drain meets the read-free cycles of its own engine. A
       drain starts as soon as its stripe owes no beats, and waits only for
       a beat of its own offset. The ingress protocol is part of the
       interface specification. The bar is 32.0 bytes per cycle in the
       steady state, and the workload run measures 32.00.
     - ``workload`` (FIGURE ingress_bytes_per_cycle), ``lockstep``,
       ``interleaved``
   * - R2
     - Egress back-pressure during a drain loses parity beats behind a
       one-beat output register, and the stripe still completes clean.
     - high
     - Eight-beat egress buffer, deeper than the five-cycle loop from
       request to buffer. A drain request is issued only against a free
       place.
     - ``backpressure``
   * - R3
     - Beats for one engine back to back, then a beat for another: with one
       port register and a registered ready, the third beat has nowhere to
       go.
     - high
     - Two-entry port buffer, with ``ing_tready`` from its fill level.
     - ``backpressure``
   * - R4
     - A reset in mid-traffic does not reach registers behind a closed clock
       gate. A context stays busy and stale touched bits add onto old parity.
     - high
     - The synchronous reset is ORed into every gate enable, through one
       register for the context gates. The gate's latch cycle and that
       register count in the minimum reset length.
     - ``core_reset``, four-state reset simulation
   * - R5
     - A reset of one clock domain alone replays the last APB access or
       acknowledges the next one early.
     - high
     - Each half of the bridge loads its toggle from its synchronized copy
       of the other's when leaving reset. An access that meets a core reset
       ends with PSLVERR, and a write in it may have taken effect.
     - ``apb_reset``
   * - R6
     - A beat dropped as malformed leaves its stripe owing a beat. Job-order
       drain then stops every later stripe until reset.
     - high
     - Every beat that matches a context counts against its owed beats,
       used or not, and a dropped beat sets the stripe's error flag.
     - ``errors``
   * - R7
     - A fragment restarted halfway is taken as a continuation, its beats
       cancel, and the stripe completes early with wrong parity and good
       status.
     - medium
     - A next-beat count for each fragment. It counts to 16, so a whole
       fragment sent twice is also caught.
     - ``errors``
   * - R8
     - The DMA cannot tell engines apart and sends a second stripe to a busy
       engine, halving the stream.
     - medium
     - ``ing_credit_engine`` returns the engine with each credit. The ingress
       protocol keeps one stripe in flight per engine.
     - ``workload``
   * - R9
     - A 32-bit APB write of one half of a coefficient word would clear the
       other half, and the kit's model of the macro ORs writes.
     - medium
     - Read-modify-write of the 64-bit word for every 32-bit write (see S1),
       APB priority on the macro for those cycles, and the project's own
       model of the macro.
     - ``coefficients``
   * - R10
     - West of the hub the top can run horizontal wires only in the
       channels, and a broadcast ingress bus, the drain bus and the west
       column's wires need more tracks than two channels give.
     - medium
     - One 64-bit word link per engine, queues and arbiter in the west
       column, channel heights derived from their wire counts.
     - top global route and congestion map (not run yet)
   * - R11
     - The last word of a beat lands at the end of cycle 8, so the 9-cycle
       budget has no spare cycle.
     - low
     - None needed. No stage may be added on the path.
     - ``latency`` (FIGURE beat_latency_cycles)
   * - S1
     - For k = 3, fragment 2's set is a low half that would wait in a holding
       register for a high half that never comes, and an update of fragment
       1 alone would write a stale low half.
     - high
     - The holding register is removed. Every 32-bit write reads the word,
       replaces its half and writes it back before the access completes.
     - ``coefficients``
   * - S2
     - Two jobs with one stripe tag hold contexts together, and the tag
       lookup cannot tell their beats apart.
     - high
     - A queue head whose tag is held by a context is not granted. The other
       queue's head may go.
     - ``errors``
   * - S3
     - A single staging register per engine is busy for five cycles, which
       limits the block to 25.6 bytes per cycle. With fragments sent offset
       by offset (beat b of every fragment before beat b + 1), the drains
       stall the engines.
     - high
     - Two staging entries per engine fix the first case. The second stays
       open at 26.37 bytes per cycle. At k = 16, m = 4 a stripe gives its
       engine 64 cycles with no bank read (the first beat at each of the 16
       offsets), and the drain of the previous stripe needs 64 reads. In
       stripe order the 64 cycles come in one run at the start of the next
       stripe, inside the 80 cycles between grants. Offset by offset they
       come as 16 runs of four, one every 64 cycles. In the
       ``interleaved`` run each job-order drain found 8 to 10 free cycles
       and took the other 54 to 56 reads by ``word_hold``, so a drain
       lasted 184 to 192 cycles instead of 64. Each hold filled the
       engine's staging entries and stopped the ingress port (926 of
       5,261 cycles with ``ing_tready`` low), and each engine took 1,235
       cycles a stripe instead of 1,024. A drain that waited for free
       cycles would last a whole stripe, and job order would then have to
       hold what the three engines behind the head have already read:
       156 beats (4,992 bytes, five 128x64 macros) with grants 80 cycles
       apart, and up to 192 beats (six macros). The block's 19 macros
       leave no room for them (run record interleaved-drain).
     - ``workload``, ``interleaved``
   * - S4
     - The reset synchronizer's asynchronous assertion reaches synchronous
       registers and gate enables mid-cycle, so half of a memory write can
       take effect.
     - medium
     - Two plain flops follow the synchronizer, and only they drive the
       synchronous resets.
     - structure of ``reset_sync``, crossings check
   * - S5
     - A beat after a stripe owes nothing is counted and accumulated, wraps
       the owed counts and can touch a context being released.
     - medium
     - A context that owes nothing is treated as absent: the beat is
       dropped, counted in DROP_COUNT, and the owed counts stay.
     - ``errors``
   * - G1
     - With the gather register split by side, the engine port budgets
       table said the new 70 um path for ``word_hold`` and ``drain_valid``
       too, although ``drain_valid`` still passes the OR of all four engines
       to one hub register and ``word_hold`` has no OR. Equivalence with one
       register was checked for E = 3, 4 and 5 and found no fault.
     - low
     - The table gives ``drain_data`` a row of its own. The 450 ps budget
       holds on both paths.
     - ``workload``, bench mutants
   * - D1
     - With the queues and the arbiter in the hub the grant loop no longer
       crosses from the west column, but at 1.33 ps/um of wire the loop
       (queue head, tag compare, grant and pop registers) still misses by 98
       to 234 ps, so the change is not shown to close it.
     - medium
     - No RTL change. The layout runs judge the loop. Should it still miss
       on a routed build, the equality of each queue head's tag with each
       context's tag can be registered, which is safe because grants are at
       least 32 cycles apart.
     - top trials S1 to S7 (run record top-structure), which placed the
       queues in the hub but ran the RTL before the link. On the routed
       build of 30a633f, with the link, the grant loop's worst endpoints
       miss by under 20 ps (queue head to ``grant_data``, grant select to
       the context gates), one each (run record top-structure).
   * - D2
     - The queues and the arbiter take hub area: the free area of the hub
       falls from 6,346 to 5,878 um2, and the logic that spills into the
       channels beside the hub grows by 40%.
     - medium
     - None in the plan. With the queue memories in the hub the trials
       overflowed the global route by 1,409 to 1,544 tracks (S3, S5, S7)
       against 191 for the placement before them (T10), and the overflow is
       open.
     - top trials S1 to S7 (run record top-structure), on the RTL before
       the link
   * - D3
     - ``desc_ready`` is a plain register, so it is still 1 in the cycle in
       which the port's reset copy falls. A descriptor offered then is
       taken at the edge that clears the port buffer and is lost. The same
       holds for ``ing_tready`` and for ``apb_pready`` in the APB reset.
     - medium
     - Each of the three is its register ANDed with its unit's reset. The
       readies are 0 from the fifth cycle of a core reset (the third in test
       mode), ``apb_pready`` from the third of an APB reset.
     - ``core_reset``, ``apb_reset``, ``test_mode``: readies checked from
       those cycles to the sixth edge after release (the second in test
       mode). The RTL before the change failed all three runs (run record
       port-ready-reset).
   * - D4
     - ``u_link_reset`` drives link stages at x = 20, 75 and 149 um, and
       ``u_merge_reset`` the gather halves under engines 1 and 2, so the
       plan's statement that each copy stands among its registers is wrong.
     - low
     - The plan is corrected. One copy is kept for each: its net has the
       whole cycle with no logic, and the longer one (206 um) takes under
       300 ps.
     - top setup on the routed build of 30a633f: ``u_ingress_reset`` to
       the ingress unit misses by 142.2 ps on 16 endpoints (run record
       top-structure)
   * - D5
     - The 34-cycle minimum core reset cannot be reproduced from the plan's
       terms, which add up to 24.
     - low
     - The minimum is derived from the pulse that each unit needs at its
       copy. The APB half's 3 cycles (16 core cycles) set it, so the
       specification gives 16 cycles.
     - every bench run and the four-state reset simulation, at 16 cycles.
       ``apb_reset`` fails at 4 and 10 cycles (run record
       port-ready-reset).
   * - D6
     - A test mode core reset is said to take effect at the third edge, but
       with the tree it passes two plain flops, two copies and the unit,
       five edges.
     - low
     - None needed in the RTL. ``scan_mode`` bypasses the plain flops as
       well, so the third edge is right in test mode and five edges is the
       functional count. The plan and the specification now give both.
     - ``test_mode`` (readies 0 from the third reset cycle)
   * - D7
     - The queue levels in ``STATUS`` miss descriptors that were taken. A
       descriptor waiting in the port buffer behind a full queue is not
       counted, and a level counts a descriptor three cycles after the port
       takes it.
     - low
     - The interface specification states both.
     - ``backpressure`` (66 in the level with 68 taken)
   * - D8
     - The time of the error pulse is not defined when a reserved-bit
       descriptor reaches the head while the credit count of its class is 0.
     - low
     - Such a descriptor never waits for a credit. It leaves the port buffer
       in its first cycle at the head and the pulse follows in the next
       cycle. The specification gives the count's edge.
     - ``backpressure`` (reserved-bit descriptor against a full queue),
       ``errors``
   * - D9
     - Figures not updated: utilization at synthesis 46.7% (4,667 um2),
       61,314 cells (23% over 50,000), hub 80.57 um wide.
     - low
     - Utilization and cell count corrected in sections Floorplan and RTL
       freeze: 61,314 cells with the engine's first synthesis (7,739
       cells), 61,914 in the synthesis after case D3, good to about 3%.
       The hub stays 80.47 um, the distance between engines 1 and 2
       (x = 148.97 to 229.44 um), because the engines stand on the M5 grid
       with small gaps.
     - none (figures)
   * - F1
     - The engine is 55.296 um wide, a whole number of M5 pitches, so a
       mirrored engine's pins meet the top's M5 tracks only with its corner
       24 nm off the 48 nm grid. Engines 2 and 3 stood on the grid (222.912
       and 278.208 um), every pin half a pitch between two tracks.
     - high
     - Engines 2 and 3 moved to 222.888 and 278.184 um, 24 nm off the
       grid and inside the core's last site, the hub to 105.240 um. The
       settings state the rule.
     - clean global route of the committed settings (run record
       top-floorplan-budget)
   * - F2
     - The top's own chains run from the west edge across the strip, so a
       chain's tail or head far from its port could miss the scan ports'
       functional budget, as the far engines' chain ends did by 165 ps.
     - high
     - None: the stitch ends each of the top's chains at the flop nearest
       its output port, and no path from or to a scan port fails at the
       global route of trial C2. Only the engines' chains,
       whose ends are fixed inside the engines, take the ``scan_mode``
       gates.
     - global route of trial C2 (failing endpoints by unit)
   * - F3
     - The plan said the top still placed engines of the first outline,
       whose width leaves the hub at a density of about 1.0, while the
       budget tables use the narrower engine.
     - medium
     - Text corrected: the top places the 55.296 um engine, and the tables
       are computed for it.
     - none (text)
   * - F4
     - The plan put the queues next to the tag registers and their write
       pins a short hop from the push register; they stand on the
       coefficient memory's east side, about 50 to 70 um away, pins facing
       east.
     - medium
     - Text restates the distances. No grant-loop or link path fails at
       the global route of trial C2. Moving the queues west was not tried.
     - global route of trial C2
   * - F5
     - The clock tree is built to the 120 ps slew limit while B0 allows
       90 ps with the tree's topology frozen, so a clock net between 90
       and 120 ps passes A0 and fails B0, most likely a gate driving a
       256-bit entry.
     - medium
     - Open: the tree's slew target is part of the routed closure, not
       changed with the floorplan. The B0 ECO may resize clock buffers.
     - none yet
   * - F6
     - The requirements fix the outline at RTL freeze, and both outlines
       changed after it.
     - medium
     - Stated in section RTL freeze with its reason: the frozen top
       outline neither routed nor met the die area goal. The locked limits
       are unchanged.
     - none (text)
   * - F7
     - Figures left from older floorplans: drain wire 63 um, link stage at
       75 um, hub edge at 149 um, queues 150 um from the port, merge reset
       span, the Sizing counts before the clock gates.
     - medium
     - Figures corrected.
     - none (figures)
   * - H1
     - A lane's next word of the same slot and beat comes one, four or
       twenty cycles after its last one, or after a gap or ``word_hold``,
       and must find held words equal to the banks.
     - none
     - Only lane j writes its four addresses, the tag loads as the word
       leaves the input register and the held words at the bank write, on
       a valid word of that lane alone, so a hit at any distance reads the
       last result.
     - engine held-lane bench, ``distance`` and ``hold``
   * - H2
     - A released slot is reused and its first fragment's word matches a
       stale tag of the old stripe, or a reset in mid-stripe leaves tags
       and held words behind.
     - low
     - A first touch (touched bit clear, cleared at release and reset)
       writes the product alone whatever the tag says. Tags reset, held
       words need none. Stated in the plan.
     - engine held-lane bench, ``slots`` and ``reset``; four-state reset
       simulation
   * - H3
     - Fragments sent in bursts of two or more beats, random order, or two
       stripes mixed on one engine rarely match a tag, so their reads are
       as in protocol order while their free cycles come as in the
       interleaved order.
     - medium
     - Open. The plan's read-port budget and the interface specification
       say so. Only the protocol and the interleaved orders are held to
       32.0 by the bench, and no other order is measured.
     - none yet
   * - H4
     - At smaller k against m the four drains of a round, about 32m cycles
       each at one read every other cycle, may no longer fit in the 64k
       cycles of a round.
     - medium
     - Open. The bench measures the interleaved order at k = 16, m = 4
       only, and the documents give no bound for other codes.
     - none yet
   * - H5
     - The tag compare now lies between the input register and every
       bank's read enable and read address select, and the drain queue's
       pop.
     - medium
     - A 4-bit compare beside the touched-bit select, which was already on
       that path. Read from the engine's timing at the global route and
       sign-off.
     - engine timing (run record interleaved-held-lanes)
   * - H6
     - The accumulate loop's read data might pass a three-way select
       before the XOR, a level more than before.
     - low
     - The held word or zero is formed from registers ahead of the read
       data, so the read data meets one select and the XOR, two levels as
       before. The multiply now shares the cycle and arrives before the
       read data (218 ps from the macro's clock).
     - engine timing (run record interleaved-held-lanes)
   * - H7
     - The engine's density rises in a fixed outline, with no route,
       timing, IR or B0 figures given.
     - medium
     - The multiply moved into the accumulate cycle and the lane select to
       the coefficients, so the engine places at 79.0% against 75.5%.
       Route, sign-off and B0 figures are in the run record and the run
       table.
     - engine build and sign-off (run record interleaved-held-lanes)
   * - H8
     - 1,304 flops in two engine chains give 652 flops a chain, over the
       plan's 600, and the engine has only two chain bits.
     - medium
     - The accumulate register holds the word and coefficients (96
       flops) instead of four products (256), so the engine has 1,144
       flops and two chains of 572.
     - scan insertion report, scan shift check, floorplan check in CI
   * - H9
     - Data registers without reset are unknown after reset in a
       four-state simulation or hold any value after a scan shift.
     - none
     - Each is read only behind a valid bit, a touched bit or a tag that
       resets.
     - four-state reset simulation, ``core_reset``. A scan shift followed
       by functional traffic is not run.
   * - H10
     - The plan's Drain and Merge paragraphs gave different rules for a
       drain meeting a word of its own slot.
     - low
     - One rule: a word of the same slot and offset in the input or
       accumulate register blocks the drain, and a hit needs no read.
     - engine held-lane bench, ``interlock``; engine bench ``interlock``
   * - H11
     - Up to eight drain requests wait while an engine serves one every
       other cycle, which might age a request to 16 cycles.
     - none
     - About five requests wait in the engine, so the oldest waits about
       11 cycles. ``ing_tready`` never falls in the interleaved run's
       steady state.
     - ``interleaved``
   * - H12
     - The change might cost latency, macros, die area or port budgets.
     - none
     - No stage is added, the held words are flops, and the outline and
       pins are unchanged.
     - ``latency``, floorplan check in CI
   * - H13
     - Figures from before the change stayed in the plan (sizing, outline
       area, chain lengths).
     - low
     - Figures updated from the present synthesis.
     - none (figures)
   * - H14
     - The stage that turns the coefficients into bank order was not
       named, and a swapped row would corrupt parity.
     - low
     - Named: the read stage, into the accumulate register. Every bench
       uses four distinct random coefficients a word, so a swapped row
       fails the data checks.
     - ``workload``, ``interleaved``, engine benches; mutants
