Pequin-ECE interface specification
==================================

Pequin-ECE computes Reed-Solomon parity over GF(2^8) for stripes of up to 16
data fragments and 4 parity fragments of 512 bytes each. Reconstruction of a
degraded read is the same linear combination with an inverted coefficient
matrix, so the block does not distinguish the two beyond the queue that a job
waits in. This document gives everything that is visible at the ports and
registers of the top level ``pequin_ece`` and of the hardened engine
``gf_engine``. It is written to be verified from.

All core ports are synchronous to ``clk`` (SDC clock ``core_clk``, 0.943 ns).
The APB port is synchronous to ``apb_pclk`` (SDC clock ``apb_clk``, 5.0 ns),
which is asynchronous to the core clock.

Arithmetic
----------

The field is GF(2^8) with the reduction polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D). Addition is XOR.

A stripe has ``k`` data fragments (1 to 16) and ``m`` parity rows (1 to 4). A
fragment is 512 bytes, sent as 16 beats of 32 bytes. Parity byte ``n`` of row
``p`` is

    P[p][n] = XOR over f = 0 .. k-1 of  C[p][f] * D[f][n]

where ``D[f][n]`` is byte ``n`` of data fragment ``f`` and ``C[p][f]`` is the
coefficient of fragment ``f`` for row ``p`` in the stripe's matrix. Byte ``n``
of a fragment travels in beat ``n / 32``, at bits ``8*(n mod 32) + 7`` down to
``8*(n mod 32)`` of the beat's data. The same byte position is used on egress.

Ports of pequin_ece
-------------------

The parameter ``NUM_ENGINES`` (E) is 4. ``SCAN_CHAINS`` is 2E + 16.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - core reset, asynchronous, active low
   * - ing_tvalid
     - in
     - 1
     - ingress beat valid
   * - ing_tready
     - out
     - 1
     - ingress beat ready
   * - ing_tdata
     - in
     - 256
     - ingress beat data
   * - ing_tuser
     - in
     - 16
     - {stripe tag[15:8], fragment index[7:4], beat index[3:0]}
   * - ing_credit_valid
     - out
     - 1
     - one-cycle pulse: a stripe has been given a context
   * - ing_credit_tag
     - out
     - 8
     - stripe tag of the credit
   * - ing_credit_engine
     - out
     - 3
     - engine that holds the stripe
   * - egr_tvalid
     - out
     - 1
     - egress beat valid
   * - egr_tready
     - in
     - 1
     - egress beat ready
   * - egr_tdata
     - out
     - 256
     - parity beat data
   * - egr_tuser
     - out
     - 14
     - {stripe tag[13:6], parity row[5:4], beat index[3:0]}
   * - egr_tlast
     - out
     - 1
     - last beat of the stripe
   * - cpl_valid
     - out
     - 1
     - completion valid
   * - cpl_ready
     - in
     - 1
     - completion ready
   * - cpl_data
     - out
     - 32
     - completion word
   * - desc_valid
     - in
     - 1
     - descriptor valid
   * - desc_ready
     - out
     - 1
     - descriptor ready
   * - desc_data
     - in
     - 64
     - job descriptor
   * - apb_pclk
     - in
     - 1
     - APB clock
   * - apb_presetn
     - in
     - 1
     - APB reset, asynchronous, active low
   * - apb_paddr
     - in
     - 12
     - byte address
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - APB3 controls
   * - apb_pwdata
     - in
     - 32
     - write data
   * - apb_prdata
     - out
     - 32
     - read data
   * - apb_pready
     - out
     - 1
     - transfer done
   * - apb_pslverr
     - out
     - 1
     - transfer error
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - test mode: bypasses the reset synchronizers, not the reset tree
   * - scan_in
     - in
     - SCAN_CHAINS
     - chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS
     - chain outputs

Every valid/ready port follows the AXI4-Stream rule: a transfer happens at a
rising edge of ``clk`` where both are 1, and a source that has raised valid
keeps valid and its data until the transfer. Ready may depend on nothing that
the source presents in the same cycle. Every input and output is registered
next to its pin. In functional mode ``scan_en`` and ``scan_mode`` are 0.
The engines' chains reach ``scan_in`` and ``scan_out`` (chains 0 to
2E - 1) only while ``scan_mode`` is 1: with ``scan_mode`` at 0 those
``scan_out`` bits are 0 and the engines see 0 on their chain inputs.

Job descriptor
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - stripe tag
   * - 23:8
     - job id
   * - 28:24
     - matrix (0 to 31)
   * - 32:29
     - k - 1
   * - 34:33
     - m - 1
   * - 35
     - class: 0 encode, 1 reconstruction
   * - 63:36
     - reserved, must be 0

A descriptor with any reserved bit set is accepted, dropped, and counted in
``DESC_ERROR_COUNT``. It gets no credit and no completion, and it never waits
for a free queue entry, whatever its bit 35 says. Every other
descriptor waits in the queue of its class. Each queue holds 64 descriptors
in its memory and two more in its head buffer, 66 in all, and ``STATUS``
shows each queue's level from 0 to 66. A descriptor whose queue is full
waits in the port register, and ``desc_ready`` falls once the port's
two-entry buffer is full, so a full queue also stops descriptors of the
other class. With a queue full and both port entries holding descriptors
of its class, the block holds 68 descriptors of that class.

Descriptor port timing
~~~~~~~~~~~~~~~~~~~~~~

``desc_ready`` comes from a register, held low by the port's reset (see
Resets). Outside reset it is 1 in every cycle in which the two-entry
port buffer holds at most one descriptor, and it never depends on
``desc_valid`` or ``desc_data`` in the same cycle. The port takes one
descriptor every cycle for as long as the head of its buffer has room in
its queue. A queue counts as full at the port from the edge that takes its
66th descriptor, counting the descriptors still on their way to it, until
a grant frees an entry.

Cycles are counted in rising edges of ``clk`` from the edge at which a
descriptor is taken (``desc_valid`` and ``desc_ready`` both 1), for a
descriptor whose queue was empty:

.. list-table::
   :header-rows: 1

   * - event
     - first edge that sees it
   * - its queue's level in ``STATUS`` counts it
     - 4
   * - ``ing_credit_valid`` for it, with a free context and no grant spacing
       to wait
     - 7
   * - ``DESC_ERROR_COUNT`` counts it, if a reserved bit is set
     - 3

When a grant frees an entry of a full queue while the port buffer holds two
descriptors and its head is of that class, ``desc_ready`` is 1 two cycles
after the grant's ``ing_credit_valid``: a credit pulse in cycle n gives
``desc_ready`` at 1 in cycle n + 2.

The ``STATUS`` levels count only descriptors in the queues. A descriptor in
the port buffer or on its way to its queue is not counted, so the levels
lag the descriptors taken by three cycles, and a descriptor that waits in the
port buffer behind a full queue is not counted at all until it moves on.

A descriptor with a reserved bit set leaves the port buffer in its first
cycle at the head of the buffer, also when the free-entry count of the class
in its bit 35 is 0. The third edge after the one at which it reaches the
head is the first that sees it in ``DESC_ERROR_COUNT``. It reaches the head at
the edge that takes it when the buffer is empty (as in the table above), and
otherwise at the edge at which the descriptor ahead of it leaves, which may
wait for a grant.

Credits and contexts
--------------------

The block holds 2E stripe contexts, two on each engine. Context ``c`` is slot
``c mod 2`` of engine ``c / 2``. A descriptor leaves its queue when the
credit arbiter grants it a context. The grant writes the context, appends
the job to the job-order list, and returns a credit on ``ing_credit_valid``
with the stripe tag and engine index. The credit pulse has no ready: the
DMA complex must take every credit.

Grant rules, all decided in one cycle from registered state:

- Engines are granted in strict round-robin order. The next grant goes to
  the engine after the previous grant's, and waits until that engine has a
  free context.
- After a grant of a stripe with ``m`` parity rows, the next grant waits at
  least ``16 * (m + 1)`` cycles.
- A queue head whose stripe tag equals the tag of a context in use is not
  granted. The other queue's head may be granted meanwhile. Two jobs with
  one tag therefore never hold contexts together. A credit does not carry
  the class, so a tag waits in at most one queue at a time.
- Each class counts the beats still owed by its stripes that hold a context.
  A free context goes to the reconstruction head while the reconstruction
  class owes at most ``RECON_OWED_LIMIT`` beats, or when no encode head can
  be granted. Otherwise it goes to the encode head.

Ingress
-------

A stripe's beats may be sent only after its credit. ``ing_tuser`` gives the
stripe tag, the fragment index ``f`` and the beat index ``b``. A stripe owes
``16 * k`` beats from its grant. The beats of one fragment must come in
order 0 to 15. Fragments of one stripe, and stripes, may interleave in any
order.

Each beat is judged at the lookup, one at a time in arrival order:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tag matches no context, or the context owes no more beats
     - dropped and counted in ``DROP_COUNT``; no owed count changes
   * - ``f >= k``, or ``b`` differs from the fragment's next beat, or the
       fragment has had all 16 beats
     - counted against the stripe's owed beats, dropped, and the stripe's
       error flag is set
   * - otherwise
     - counted against the owed beats and accumulated into the parity

Every beat that matches a context that still owes beats counts once against
the owed count, so a stripe always completes, with its error flag set if a
beat was dropped. A stripe that owes nothing more is treated as absent.

``ing_tready`` is a registered signal derived from the fill level of a
two-entry buffer at the port, so no beat is lost when ready falls. A beat
whose engine has both staging entries full waits at the head of that buffer
and stops the beats behind it.

Ingress protocol for full throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block sustains E x 8 bytes per cycle, 32 bytes per cycle (one beat per
cycle) with four engines, when the DMA complex keeps to this protocol and
k >= m + 1. The grant spacing holds a smaller code to k / (m + 1) beats per
cycle. The protocol:

- Keep one stripe in flight on each engine, using the engine index of each
  credit, and start the stripes in credit order.
- Send each stripe's fragments in order (fragment 0 beats 0 to 15, then
  fragment 1, and so on).
- Interleave beats across the engines, one beat for each engine in turn.

Every other order is correct but can be slower, because an engine reads
its parity banks for a drain only in cycles in which accumulation needs no
read, and the arrival order decides when those cycles come. A word of lane
0 or 2 needs no read when the same lane's last word had the same stripe and
offset, so sending each stripe offset by offset (beat b of every fragment
before beat b + 1) also sustains one beat a cycle at k = 16, m = 4. The bench
measures the sustained rate in the steady state of 28 stripes of k = 16,
m = 4 (stripes 8 to 23 in grant order):

.. list-table::
   :header-rows: 1

   * - arrival order
     - bytes per cycle
     - bench run
   * - the protocol above
     - 32.00
     - ``workload``
   * - the protocol above, but the first four stripes start together once
       all four credits are in
     - 27.12
     - ``lockstep``
   * - the protocol above, but each stripe sends beat b of every fragment
       before beat b + 1 (fragment 0 beat 0, fragment 1 beat 0, and so on)
     - 32.00
     - ``interleaved``
   * - random order of fragments, stripes and engines, with gaps and bursts
     - not measured
     - ``normal`` (data and order only)

Of the measured orders, the protocol above and the interleaved order
sustain 32.0 bytes per cycle. The lockstep start falls short, for the cause
given in the design review (row R1). Fragments sent in bursts of two or
more beats of one fragment need a read for every word, as in the protocol
order (design review, row H3); that order is not measured.

A beat that meets no contention reaches its partial-parity banks within
9 cycles of the ingress port: the last word of a beat captured at the port
at the end of cycle 0 is written to its bank at the end of cycle 8. The drain path
from that write to the egress port is 5 cycles (drain read, engine output
register, gather register, egress buffer, egress port register). So when the
last beat that a stripe owes is at offset 0, which the drain reads first, the
stripe's first parity beat is presented on egress 14 cycles after that beat
is captured.

Egress and completions
----------------------

Stripes drain in grant order. A stripe starts to drain once it owes no
beats. A drain read of one beat offset waits while a beat of that stripe and
offset is still on its way to the banks. It gives ``16 * m`` beats in the
order row 0 beats 0 to 15, row 1 beats 0 to 15, and so on. ``egr_tuser``
carries the tag, row and beat, and ``egr_tlast`` marks the stripe's last
beat. The completion is presented at the third rising edge after the one
that accepts the stripe's last beat, or at the second after the one that
accepts the completion ahead of it, whichever is later:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - job id
   * - 23:16
     - stripe tag
   * - 24
     - error: a beat of the stripe was dropped
   * - 25
     - class
   * - 31:26
     - 0

When a stripe completes with its error flag set, its parity data is not
defined, because an offset that no accepted beat reached still holds the
content of an earlier stripe.

Completions come in grant order. When the completion has been accepted, the
context is released: its touched bits and counts are cleared, so its next
credit can come at the sixth rising edge after the one that accepted the
completion. Releases happen one at a time, so two
contexts are never freed in one cycle. Back-pressure on egress or
completions never loses a beat or a completion. It stops draining once the
egress buffer of eight beats is full, and stops grants once every context
waits for its completion.

Registers
---------

APB3, 32-bit, byte address ``apb_paddr``; bits 1:0 are ignored. An access to
an address not listed ends with ``PSLVERR`` and reads 0. Accesses are carried
into the core clock domain, so each takes several ``apb_pclk`` cycles, with
``PREADY`` low meanwhile.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0x45434501
     - block identifier and version
   * - 0x004
     - CONFIG
     - RO
     - 0x00400804
     - [3:0] NUM_ENGINES, [11:8] contexts (2E), [22:16] queue depth 64
   * - 0x008
     - RECON_OWED_LIMIT
     - RW
     - 256
     - [11:0] owed-beat limit for reconstruction priority
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [6:0] encode queue level, [14:8] reconstruction queue level,
       [25:16] contexts in use (one bit each)
   * - 0x010
     - DROP_COUNT
     - RW
     - 0
     - [15:0] beats dropped with no context, saturating; a write clears it
   * - 0x014
     - DESC_ERROR_COUNT
     - RW
     - 0
     - [15:0] descriptors dropped for reserved bits, saturating; a write clears it
   * - 0x018
     - OWED
     - RO
     - 0
     - [11:0] beats owed by encode stripes, [27:16] by reconstruction stripes
   * - 0x800 to 0xFFC
     - COEF
     - RW
     - unknown
     - coefficient set of matrix ``a`` and fragment ``f`` at
       0x800 + 64a + 4f; byte ``p`` is the coefficient for parity row ``p``

Bits that the table does not list read 0, and writes to them are ignored.

The coefficient memory holds two sets in each 64-bit word, the even fragment
in the low half. Each 32-bit write replaces exactly its own set: the core
reads the word, replaces the half and writes it back before the access
completes. The memory's content after power-up is unknown, so software
loads every set that a matrix uses before granting a job on it. Rewriting a
matrix while a stripe that uses it is in flight gives that stripe's beats
either the old or the new set, beat by beat in arrival order: once a beat
has the new set, every later beat has it.

An APB access takes the coefficient memory for one cycle (a read) or two
(a write), with priority over the ingress lookup, which waits those cycles.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous, active low, and may be
asserted in any cycle. Each is synchronized in its own domain. A reset of one
domain alone clears that domain's logic only.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - rst_n
     - 16 cycles of ``clk`` (and at least 3 cycles of ``apb_pclk``)
     - every core register: queues, contexts, engines, egress, completions,
       registers of the core half of the APB bridge. The coefficient memory
       and the queue memories keep their content, but the queues are empty.
   * - apb_presetn
     - 8 cycles of ``apb_pclk`` and at least 8 cycles of ``clk``
     - the APB half of the bridge

The core reset reaches every unit of the core, the engines included, through
the same number of registers, so every unit enters and leaves reset in the
same cycle. Cycles of a reset are counted from the first, which ends at the
first rising edge of ``clk`` that sees ``rst_n`` low. The units are in reset
from the fifth cycle of the reset up to the sixth edge after ``rst_n`` rises,
and the ports follow them:

.. list-table::
   :header-rows: 1

   * - ports
     - 0 from reset cycle
     - after ``rst_n`` rises
   * - ``desc_ready``, ``ing_tready``
     - 5
     - 0 up to and including the sixth edge, 1 again within 10 cycles of
       the rise
   * - ``egr_tvalid``, ``cpl_valid``, ``ing_credit_valid``
     - 6
     - 0 until there is something to send

A transfer that a port takes in the first four cycles of a reset is taken
before its unit is in reset, and is lost with the rest of the core's state.
No port takes a transfer while its unit is in reset. A core reset empties
both queues, the port buffer and every descriptor between them, and gives
the port room for 66 descriptors of each class again. ``apb_pready`` is 0
from the third ``apb_pclk`` cycle of an APB reset until it ends.

An APB access made while the core is in reset, or that meets a core reset,
ends with ``PSLVERR``, with two exceptions that end normally. One is an
access that begins less than four ``apb_pclk`` cycles before ``rst_n``
rises, which can reach the core half after its reset, since it gets there
about three cycles after its setup phase. The other is an access whose
result had already reached the APB half, less than four ``apb_pclk``
cycles before it completes. A write that meets a core reset may or may not
have taken effect. A write cut by an APB reset may or may not take effect.
At the rated clocks a register access takes ten ``apb_pclk`` cycles from
its setup phase to ``PREADY``, and a coefficient access eleven. After either reset ends, the next access completes normally:
each half of the bridge loads its handshake toggle from its synchronized copy
of the other half's, so no access is replayed or acknowledged early.

Test mode
---------

With ``scan_mode`` at 1 the reset synchronizers are bypassed, and each reset
pin drives its domain's reset tree directly. The core's tree is two
registers deep and stays in the path, so a core reset takes effect at the
third ``clk`` edge that sees it low, and ends at the third edge that sees it
high. In functional mode it takes effect at the fifth edge (the
synchronizer's two plain flops, the two copies and the unit's registers)
and ends at the seventh. In test mode
``desc_ready`` and ``ing_tready`` are 0 from the third cycle of the reset on,
and the output valids from the fourth. The APB reset has no tree, takes
effect at the first ``apb_pclk`` edge that sees it low, and holds
``apb_pready`` at 0 while it is low. The block otherwise works as in
functional mode, and a test mode reset must still last the minimum length
given above. ``scan_en`` at 1
turns every register into its scan chain and opens every clock gate; the
outputs and state are then those of the chains. ``scan_mode`` changes only
while both resets are asserted.

Ports of gf_engine
------------------

The engine is hardened once and placed E times. Its inputs and outputs are
registered at its own edge, except ``word_*``, which enter its input
register after crossing the channel from the hub's staging registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the engine's own copy in the top's reset tree
   * - scan_en
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - scan_in, scan_out
     - in, out
     - 2
     - the engine's own chains
   * - word_valid
     - in
     - 1
     - a word is on the link
   * - word_context
     - in
     - 1
     - context slot of the word
   * - word_beat
     - in
     - 4
     - beat index b
   * - word_lane
     - in
     - 2
     - lane j of the word in its beat
   * - word_data
     - in
     - 64
     - data word 4b + j of the fragment
   * - word_coef
     - in
     - 32
     - byte p: coefficient of the word's fragment for row p
   * - word_hold
     - out
     - 1
     - registered: hub must start no new beat for this engine
   * - drain_req_valid
     - in
     - 1
     - drain request
   * - drain_req_context
     - in
     - 1
     - context slot
   * - drain_req_row
     - in
     - 2
     - parity row
   * - drain_req_beat
     - in
     - 4
     - beat index
   * - drain_release_valid
     - in
     - 1
     - clear a context's touched bits
   * - drain_release_context
     - in
     - 1
     - context slot to clear
   * - drain_valid
     - out
     - 1
     - registered: drain data valid
   * - drain_data
     - out
     - 256
     - registered: one parity beat, lanes in order, 0 when not valid

Word link. The hub sends the four words of a beat in four consecutive
cycles, lanes 0 to 3. It starts a beat only while ``word_hold`` is 0; a beat
already started is finished. The engine takes a word every cycle that
``word_valid`` is 1. The engine takes words, requests and releases from the
second rising edge that sees ``rst_n`` high, and words of a released slot
from the cycle after ``drain_release_valid``.

Drain requests. The engine queues up to eight requests and answers each with
one ``drain_valid`` beat, in request order. A request is served in a cycle in
which the engine's accumulate pipeline reads no bank, and never while a word
of the same context and beat index is in the engine's input or product
register. Its answer therefore holds every beat of that context and index
that started on the word link by the cycle after the request. Whether it
holds a beat that starts later is free. A request waits from the second cycle
after it was on the port. When the oldest request has waited 16 cycles, and
not before, ``word_hold`` rises until it is served: it is 0 one cycle
before the served request's ``drain_valid``, unless the next request has
also waited 16 cycles. ``word_hold`` is therefore 1 at the earliest in the
18th cycle after the request. At the top level
this bounds the drain: even with its engine saturated by beats of its other
context, a stripe that is ready to drain, with egress and completions free,
presents its first parity beat on egress within 40 cycles. The top keeps at
most eight requests outstanding, and requests at one engine at a time, so
the gathered ``drain_data`` of all engines can be ORed.

``drain_release_valid`` clears the touched bits of one context. It is sent
when the context is released, after the answer to the stripe's last drain
request.

RTL freeze
----------

The RTL that this specification describes was frozen with ``NUM_ENGINES`` =
4 at commit 1be7eee. Since then the descriptor queues have moved away from
the descriptor port (design plan, section RTL freeze), which adds two cycles
from a taken descriptor to its credit and one from a credit to ``desc_ready``
rising at a full queue (see Descriptor port timing). The ports, the queue
capacity, the ``STATUS`` levels and ``DESC_ERROR_COUNT`` keep their
meaning. ``pequin_ece`` has a die of 334.080 by 84.240 um with its core
0.54 um inside every edge (333.000 by 83.160 um), and ``gf_engine`` a die
of 55.296 by 59.940 um with its core from (0.540, 1.080) to (54.756,
58.860) um. The design plan (sections Floorplan and RTL freeze) gives how
the outlines were reached: the top's outline is larger than the
synthesized area asks at 52% utilization, because the outlines of that
size did not route. The engines' scan chains reach ``scan_in`` and
``scan_out`` only while ``scan_mode`` is 1 (section Ports). A later change to the RTL or to these ports needs a reason
from a report, a review or a failing test. The core reset tree came after
the freeze (design plan, section RTL freeze), and so did holding each ready
output low while its unit is in reset. Both changed the reset timing in
section Resets and nothing outside a reset.
