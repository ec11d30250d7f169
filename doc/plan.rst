Pequin-ECE design plan
======================

Pequin-ECE is the erasure-coding engine of the storage accelerator. It takes
job descriptors from the queue manager, hands stripes to E GF engines (E = 4),
accumulates each stripe's parity in the engines' partial-parity banks as the
fragment data streams in, and drains the parity in job order onto a 256-bit
egress stream with one completion per stripe. The ports, registers and
ordering rules are in the interface specification; this plan covers how the
block is built. The core clock is 1.06 GHz (0.943 ns) at the slow corner
(SS, 0.63 V, 100 C). The APB clock is 200 MHz and asynchronous.

The block has two levels: ``gf_engine``, hardened once and placed E times,
and the top ``pequin_ece``, which holds everything else.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - place
     - contents
   * - desc_port
     - top
     - west
     - descriptor port buffer (two entries), reserved-bit check, routing by
       class, free-entry credits of both queues
   * - desc_link
     - top
     - west column to hub
     - two forward stages for the descriptor, two return stages for the
       credits
   * - desc_queue (x2)
     - top
     - hub
     - one 64x64 1R1W macro (queue_ram) and a two-entry head buffer
   * - credit_arbiter
     - top
     - hub
     - one grant decision a cycle, engine round-robin, credit spacing,
       reconstruction priority, duplicate-tag hold
   * - apb_bridge
     - top
     - west
     - APB slave in the APB domain, toggle handshake, control and status registers
   * - coef_store
     - top
     - hub
     - 256x64 single-port macro (coef_ram), APB read-modify-write, lookup read port
   * - context_table
     - top
     - hub
     - 2E contexts, class owed counts, credit output
   * - ingress_unit
     - top
     - hub
     - port buffer, tag lookup, two staging entries per engine, word links
   * - merge_unit
     - top
     - hub
     - job-order list, drain requests, gather register, egress buffer, completions
   * - gf_engine (xE)
     - partition
     - middle band
     - input register, 32 GF multipliers, four partial-parity banks (bank_ram),
       touched bits, drain request queue and read arbitration

Every SRAM, clock gate and synchronizer sits behind a wrapper: ``bank_ram``
(fakeregfile_128x64), ``queue_ram`` (fakeregfile_64x64), ``coef_ram``
(fakeram_256x64), ``clock_gate`` (ICGx1_ASAP7_75t_R), ``sync_cell`` (two-flop
synchronizer), ``reset_sync`` and ``reset_copy`` (one register of the core's
reset tree). The kit ships no usable simulation model for these three
memories, so the project has its own, with the LEF's pins, in
``rtl/models``.

Memory models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - behaviour at the rising clock edge
   * - fakeregfile_128x64, fakeregfile_64x64
     - ``wen_in``: word ``waddr_in`` takes ``wdata_in`` where ``wmask_in`` is 1.
       ``ren_in``: ``rdata_out`` takes word ``raddr_in`` (the old word if the
       same word is written at that edge). Otherwise ``rdata_out`` holds.
   * - fakeram_256x64
     - ``ce_in`` and ``we_in``: word ``addr_in`` takes ``wd_in`` and
       ``rd_out`` holds. ``ce_in`` alone: ``rd_out`` takes word ``addr_in``.
       Otherwise ``rd_out`` holds.

Both clock pins of a register file are tied to the core clock.

Datapath and pipeline
---------------------

A beat is captured in the ingress port buffer at the end of cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - port
     - beat into the two-entry port buffer
   * - 1
     - lookup
     - tag against 2E contexts; sequence check; coefficient address
       {matrix, f[3:1]} to coef_ram; beat into a staging entry of its engine
   * - 2
     - coefficients
     - four bytes of the macro word picked by f[0] into the staging entry;
       owed count, next-beat count and error flag of the context written
   * - 3 to 6
     - word link
     - word j of the head staging entry, with its coefficients, through a mux
       and across the north channel into the engine's input register
   * - 4 to 7
     - read
     - held-lane tag compare; each bank's read address to the macro; word and
       the coefficients in bank order into the accumulate register
   * - 5 to 8
     - accumulate
     - word times four coefficients; read data or held word (or zero on a
       first touch) XOR product written back

The budget has no spare cycle, so no stage may be added on this path. A
staging entry is busy from the end of cycle 1 to the end of cycle 6, five
cycles, while each engine must take a beat every four cycles at full rate.
Each engine therefore has two staging entries, used in turn.

Context update. The lookup result is registered in the context table and
written into the context in cycle 2, so that every context's clock gate
opens on a register. The tag compare of the lookup is too deep to reach a
gate's enable in the same cycle, because the gate is clocked ahead of the
registers it drives. The next beat's lookup, in cycle 2, must still see the
first beat's effect, so two values are forwarded:

- ``context_owes`` of a context with a registered beat shows whether it owes
  more than that beat, so a beat that follows the last owed one is dropped.
- The ingress unit keeps the registered beat's context, fragment and next
  beat index, and a lookup of that context and fragment compares against
  them instead of the table's count.

Only these two are read by a lookup. The error flag and the class counts are
read later and need no forwarding. A grant, a release and a registered beat
never meet on one context, because a grant takes a free context and a
context is released only after it owes nothing.

In the engine, the four products of word ``w = 4b + j`` go to rows ``p = 0 to
3``, and row ``p`` is kept in bank ``(j + p) mod 4`` at address ``{slot, p, b}``.
Every word cycle thus reads each bank once and writes each bank once. A word
address comes back only with the same lane and beat of another fragment, four
or more cycles later, while its read-modify-write takes two cycles. The bench
asserts that no bank reads an address whose write is pending.

Held lanes. Lanes 0 and 2 each keep the four words that their last word
wrote, one for each bank (256 bits a lane, 512 in all), with that word's
slot and beat as a tag. The held words of a lane load through their own
clock gate, and a lane's tag and held words change only on a valid word of
that lane. Only a lane's own words write those four addresses, so while the tag
matches, the held words equal what the banks hold there. A touched word of
lane 0 or 2 whose tag matches takes its partial parity from the held words
and reads no bank. The tag is set as the word leaves the input register and
the held words as it leaves the accumulate register, so a word that follows
its lane's last one at any distance finds that word's result. The touched
bit still decides a first touch, which writes the product alone whatever
the tag says, and the touched bits clear at reset and at a slot's release.
The tags and their valid bits reset, while the held words, like the word
and coefficients in the input and accumulate registers, have no reset and
are read only behind a valid bit, a touched bit and a tag.

In the accumulate stage the bank's read data meets one select, between
itself and the held word or zero (formed from registers before the read
data arrives), and then the XOR with the product, two levels as before the
held lanes. The multiply now shares that cycle. Its word and coefficients
come from the accumulate register, so its 64-bit word and four bytes
replace four 64-bit products there, and the product reaches the XOR well
before the read data, which leaves the macro 218 ps after its clock at SS.
The coefficients are turned into bank order in the read stage, a select on
32 bits instead of 256 products. The banks are written on every word, so a
drain and a word of another order see the same data as without the held
lanes.

Touched bits. Each engine keeps one bit for each slot and beat (32). A word
whose bit is clear is written without a read, so the first fragment to reach
an offset frees the read port for four cycles. The bit is set by lane 3 of
that beat, so all four lanes see the same value.

Drain. A drain read takes all four banks at ``{slot, p, b}`` and gives the
whole egress beat of row ``p``; bank ``i`` holds lane ``(i - p) mod 4``, and the
engine turns the lanes back into order before its output register. The engine
serves a drain request in a cycle whose input register needs no bank read
(empty, a first touch or a held-lane hit), and never while a word of the
same slot and offset is in its input or accumulate register. Its queue holds
eight requests, and a request that has waited 16 cycles raises
``word_hold``.

Read-port budget. At k = 16, m = 4 an engine spends 1,024 cycles on a
stripe and needs 64 drain reads for the stripe before it. How many of the
remaining cycles need a read, and when the free ones come, depends on the
arrival order:

.. list-table::
   :header-rows: 1

   * - arrival order
     - accumulate reads
     - read-free cycles
     - how the free cycles come
   * - protocol order (fragment by fragment)
     - 960
     - 64
     - one run of 64, fragment 0 of the stripe
   * - interleaved order (offset by offset), no held lanes
     - 960
     - 64
     - 16 runs of 4, one every 64 cycles
   * - interleaved order, lanes 0 and 2 held
     - 480
     - 544
     - every other cycle, and 4 at each offset

In protocol order a lane's next word is at the next beat, so the held lanes
never match and the budget is the same as without them. A drain then falls
in the 64 read-free cycles of fragment 0 of the engine's next stripe. The
arbiter spaces grants by ``16 (m + 1)`` cycles so that the engines finish a
drain's length apart, with 16 cycles to spare for the merge unit's change
of engine.

In interleaved order without held lanes a drain finds 8 to 10 free cycles
before its requests age to 16 cycles and raise ``word_hold``, and a stripe
takes 1,235 cycles (26.4 bytes per cycle, run record interleaved-drain).
With lanes 0 and 2 held, a drain reads every other cycle and takes about
128 cycles, so the four drains of a round of stripes need about 530 of its
1,024 cycles in the merge unit, and ``ing_tready`` stays high through the
bench's steady-state window. Holding one
lane only gives a read every fourth cycle, 256 cycles a drain and four
drains a round, which leaves the merge unit no time to change engines (30.1
bytes per cycle in the bench). Holding all four lanes frees every cycle but
costs 1,024 flops an engine, which did not fit the engine's outline (run
record interleaved-held-lanes).

For other codes, a stripe of k fragments gives its engine 64k word cycles,
and a drain of m rows needs 16m reads. In protocol order the drain still
fits in the 64 read-free cycles of fragment 0. In interleaved order with
held lanes a drain takes about 32m cycles, and the merge unit drains the
four engines in turn. The held lanes help only where a lane's next word
has the same slot and beat. Fragments sent in bursts of two or more beats,
or two stripes mixed on one engine, read the banks as in protocol order
while their free cycles come as in interleaved order. The bench measures the
interleaved order at k = 16, m = 4 only, and none of these other orders.

Merge. The merge unit drains the oldest job that has not been drained, once
its context owes no beats. The drain must meet the read-free cycles of fragment
0 of the engine's next stripe, which follow the last beat directly, so it does
not wait for the last beat to land. A request waits in the merge unit while a
staging entry holds a beat of the same context and offset, and in the engine
while such a word is in its input or accumulate register. It
issues one request a cycle against free places in the eight-beat egress
buffer (buffer level plus outstanding requests below eight). Requests go to
one engine at a time; before moving to another engine it waits for all
answers. Answers are ORed over the engines into the gather register and
written into the egress buffer with their tag, row, beat and last flag. The
gather register is split by side of the hub: one half takes the OR of the
west engines' drain outputs and the other that of the east engines, and the
hub ORs the two halves in front of the egress buffer, which gives the same
value in the same cycle as one register over all engines. The
loop from request to buffer is five cycles, shorter than the buffer.

Internal interfaces
-------------------

Every unit has ``clk`` and a synchronous active-low ``rst_n`` from its own
copy in the reset tree. Vectors over engines or contexts are packed, engine 0 or context 0
in the low bits.

desc_port to desc_link: ``push_valid[1:0]`` (one bit for each class ``q``, 0
encode, 1 reconstruction) and ``push_data[63:0]``, straight from the port
buffer's head register and the credit counts. Back from desc_link:
``credit_return[1:0]``, registered, one pulse for each descriptor that left
queue ``q``. desc_port to apb_bridge: ``desc_error_pulse``.

desc_link to desc_queue: ``push_valid[q]`` and ``push_data[63:0]``, registered,
two cycles after the port. The link never stalls. From credit_arbiter:
``pop[1:0]``, which the link carries back to the port.

desc_queue to credit_arbiter: ``head_valid``, ``head_data[63:0]`` (registered),
``pop``; ``level[6:0]`` to apb_bridge.

credit_arbiter to context_table: ``grant_select[2E-1:0]`` (one-hot over the
contexts, 0 when there is no grant) and ``grant_data[63:0]`` (the
descriptor), registered in the arbiter. Back from
context_table, registered: ``context_busy[2E-1:0]``, ``context_tags[8*2E-1:0]``,
``encode_owed[11:0]``, ``recon_owed[11:0]``. From apb_bridge:
``recon_owed_limit[11:0]``.

context_table to ingress_unit and merge_unit: the context state, registered
(valid, tag, class, matrix, k, m, job id, owed count, next-beat counts, error
flag). ingress_unit updates the next-beat count, owed count and error flag of
the context it matched, through ``beat_context``, ``beat_fragment`` and
``beat_accepted``. context_table drives the credit to the ingress port
register.

ingress_unit to coef_store: ``lookup_valid``, ``lookup_addr[7:0]``, and next
cycle ``lookup_data[63:0]``. coef_store gives ``lookup_stall`` (registered): the
APB side owns the macro in this cycle and the lookup must wait.

ingress_unit to merge_unit: ``staged_valid``, ``staged_context`` and
``staged_beat`` for each of the 2E staging entries (entry ``2e + i`` of engine
``e``), so that a drain request can wait for a beat of its offset. ingress_unit to apb_bridge: ``drop_pulse``.

merge_unit to context_table: ``release_select[2E-1:0]`` (one-hot, 0 when
there is no release).
context_table to merge_unit: ``grant`` events for the job-order list.

apb_bridge to coef_store: ``coef_req`` (level until ``coef_done``),
``coef_write``, ``coef_index[8:0]`` ({matrix, fragment}), ``coef_wdata[31:0]``;
back ``coef_done`` (pulse) and ``coef_rdata[31:0]``.

context_table
~~~~~~~~~~~~~

Each context's state sits behind its own clock gate, which opens for a
grant, a registered beat or a release of that context, and for reset. The
enable is an OR of four registers, with no decoder: the context's bit of
``grant_select``, of ``release_select`` and of the beat register, and the
table's own copy of the reset. The reset tree is too slow for a gate that is
clocked ahead of its registers, so the gates take the reset from that copy,
and gated state is cleared from the second reset cycle on. The state leaves
the table straight from its registers, except ``context_owes``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - to
     - content
   * - ``context_busy``
     - 2E
     - arbiter, merge, apb_bridge (``contexts_in_use``)
     - context holds a stripe
   * - ``context_owes``
     - 2E
     - ingress, merge
     - context still owes beats once its registered beat is counted
   * - ``context_tags``, ``context_job``, ``context_class``
     - 8, 16, 1 per context
     - arbiter, ingress, merge
     - descriptor fields
   * - ``context_matrix``, ``context_last_fragment``, ``context_last_row``
     - 5, 4, 2 per context
     - ingress, merge
     - matrix, k - 1, m - 1
   * - ``context_next_beat``
     - 80 per context
     - ingress
     - 16 next-beat counts of 5 bits, fragment 0 in the low bits
   * - ``context_error``
     - 2E
     - merge
     - a beat of the stripe was dropped
   * - ``credit_valid``, ``credit_context[3:0]``, ``credit_tag[7:0]``
     - 1, 4, 8
     - ingress, merge
     - pulse in the cycle after the context is written

The credit pulse is also the grant event of the job-order list. A grant
decided in cycle t is registered in the arbiter (``grant_select`` in t + 1),
written into the context at the end of t + 1, and reaches
``ing_credit_valid`` in t + 3. The class counts take a beat off from the beat
register, in the same cycle as its context.

ingress_unit
~~~~~~~~~~~~

``beat_context`` is one-hot over the contexts (all 0 when no beat enters
staging), and ``beat_accepted`` holds the sequence result of every context,
so that the table needs neither an encoder nor a decoder on the lookup path.
The table registers the three, and a context whose registered bit of
``beat_context`` is 1 updates at the end of the next cycle. Its owed count
falls by one, and either the count of ``beat_fragment`` rises (its
``beat_accepted`` bit is 1) or the error flag is set. The ingress unit keeps
its own register of an accepted beat's context, fragment and beat index plus
one, which stands in for the table's count in the next lookup. The head
beat's tag, fragment and beat index have a register of their own beside the
two port entries, so the lookup starts from flops.

A staging entry stops counting in ``staged_valid`` in the cycle in which its
last word is on the link, so a drain request registered then reaches the
engine behind that word.

credit_arbiter
~~~~~~~~~~~~~~

The two queues are packed by class: ``head_valid[1:0]``,
``head_data[127:0]`` and ``pop[1:0]``, encode in the low bits. ``pop`` is
registered with the grant, so it reaches the queue in the cycle after the
decision, while the head is still the granted descriptor. The arbiter, the
queues and the context table all stand in the hub, so the grant loop (queue
head, tag compare, grant and pop registers, queue head) closes within a few
tens of um. The arbiter keeps its own registered copy of ``context_busy``,
``context_tags`` and of the comparison of ``recon_owed`` with
``recon_owed_limit``. The copy gives each of the table's tag registers, which
the ingress lookup also reads, a single extra load, and it keeps the
release-to-grant timing of the interface specification. A released context
is seen free two cycles after ``release_select``. The grant spacing covers
the lag after a grant.

desc_port and desc_link
~~~~~~~~~~~~~~~~~~~~~~~

The descriptor port stays at the west edge and the queues stand in the hub,
about 180 um away, so no signal may go from one to the other and back in one
cycle. The port therefore keeps a count of free entries for each queue and
pushes only against it:

- Each count starts at 66 on reset, the 64 words of the macro and the two
  entries of the head buffer.
- A push of class ``q`` takes one from count ``q``. A head of class ``q``
  whose count is 0 waits in the port buffer and holds back the entry behind
  it.
- Each ``pop`` of queue ``q`` travels back through two registers and adds
  one to count ``q``.
- A descriptor with a reserved bit set leaves the port buffer without a
  credit in its first cycle at the head, whatever the count of the class in
  its bit 35, and ``desc_error_pulse`` is 1 in the next cycle. It waits only
  while a descriptor ahead of it waits.

desc_link has one stage for each 75 um of wire: the port's head register at
the west edge, a middle stage in a register cluster at x = 52 to 72 um in
the north channel, and the push register at the hub's west edge
(x = 118 um), from which the queue's bypass and its macro's write pins,
on the queues' east side, are about 70 um away. The credits run back the same way, from ``pop`` through a
middle stage to a register beside the counts. Nothing in the link has an
enable that depends on the far end, so every path from the port to the
queues and back starts and ends at a register and crosses at most about
80 um.

The count covers the whole round trip: every descriptor in the link or in a
queue holds a credit, and a credit returns only after its entry is free, so
no queue ever takes more than 66. A credit comes back at the earliest seven
cycles after its push (two cycles to the queue, one to the head, the grant
decision, the pop, and two cycles back). Because 66 is far more than that,
the port takes one descriptor a cycle for as long as a queue
has room, and ``desc_ready`` stays the port buffer's own register, ANDed
only with the port's reset (section Clocks, resets and modes). A queue
can hold 64 words in its macro only while its head buffer is full, and a
push in that state would land on the word that the prefetch reads next.
With the credits a push never arrives then: it needs a credit freed by a
pop, and the queue reads from its macro in the cycle after that pop, at
least four cycles before the pushed descriptor can arrive. ``desc_queue``
asserts this in simulation. A bench run with 67 credits a queue stopped on
the assertion in the ``backpressure`` test.

Compared with a queue beside the port, the link adds two cycles from
``desc_ready`` to the queue head and one cycle from a pop to the port seeing
the free entry. A queue level counts a descriptor from the cycle after its
push into the queue, three cycles after the port takes it. A descriptor
that waits in the port buffer for a credit is in no level until it leaves,
as the interface specification states.

Reset. The port, the link and the queues take the same core reset, so the
counts and the queues are cleared together. If they are ever fed from
different copies of the reset, the link and the queues may leave reset
after the port by at most two cycles: the first descriptor that the port can
take is accepted at the first edge after the one at which the port leaves
reset, enters the middle stage at the second and the push register at the
third, and is pushed into its queue at the fourth.

merge_unit
~~~~~~~~~~

The merge unit takes ``credit_valid`` and ``credit_context`` as the grant
events of its job-order list. ``release_select``, and the engine's
``drain_release_valid`` and ``drain_release_context``, are
registered in the cycle after the completion is accepted. ``drain_req_context``,
``drain_req_row`` and ``drain_req_beat`` are the same for every engine, and
only ``drain_req_valid`` selects it.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine is closed alone against budgets at its ports. Each budget is the
part of the 0.943 ns cycle that is spent outside the engine, between a
register in the hub and the engine's pin, counted against the mean clock
arrival. The engine keeps the rest for its own edge registers, so that both
levels close when each keeps within its share.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget (func)
     - spent outside the engine
   * - ``word_*``
     - in
     - 700 ps
     - clock to output of a hub staging register, the select of one of two
       staging entries and one of four words, and up to 150 um of north
       channel with its repeaters
   * - ``rst_n``, ``drain_req_*``, ``drain_release_*``
     - in
     - 350 ps
     - clock to output of a hub register and up to 150 um of channel, no logic
   * - ``scan_en``, ``scan_in``
     - in
     - 350 ps
     - as for the hub registers
   * - ``word_hold``, ``drain_valid``
     - out
     - 450 ps
     - up to 150 um of channel, for ``drain_valid`` the OR of the four
       engines, and the setup of a hub register
   * - ``drain_data``
     - out
     - 450 ps
     - up to 70 um of channel, the OR of the side's engines and the setup of
       that side's half of the gather register
   * - ``scan_out``
     - out
     - 350 ps
     - as for the hub registers

The word link is the late one because the select sits between the staging
register and the channel. At the slow corner the select takes about 330 ps
with its fanout buffers and the channel about 200 ps, which with clock to
output comes to about 700 ps. The engine then has 215 ps to take a word into
its input register, which stands at its north edge. The drain requests and
the reset leave hub registers with no logic before the channel, and the
drain data and ``word_hold`` leave engine registers, so their budgets leave
the engine more than 400 ps. Every port has 4 ns in shift mode, and every
minimum delay is 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - port
     - func
     - shift
   * - core_clk
     - clk
     - 0.943 ns
     - 10 ns
   * - apb_clk
     - apb_pclk
     - 5.0 ns, asynchronous to core_clk
     - 10 ns

In shift mode ``scan_mode`` is 1 and ``scan_en`` is free: the mode covers
the shift cycles (``scan_en`` at 1) and the capture cycles (at 0) at the
test clock, and times ``scan_en`` from its pin to every SE pin and
clock-gate test enable. Each reset is synchronized
in its own domain by ``reset_sync``: two flops with an asynchronous clear,
bypassed by ``scan_mode``, followed by two plain flops. Only the first two have
an asynchronous clear. The plain flops keep the asynchronous edge of the
reset away from every other register and clock-gate enable, so a reset that
falls close to a clock edge cannot catch half of a memory write. Every other
register resets synchronously, because no ASAP7 scan flop has an asynchronous
reset.

Reset tree. The core synchronizer's output is not used as a reset. It feeds
a tree of registered copies (``reset_copy``), and each unit takes its reset
from its own copy. Every branch is two registers deep:

.. list-table::
   :header-rows: 1

   * - branch
     - first register
     - second register
     - resets
   * - west
     - ``u_west_reset``
     - ``u_desc_port_reset``, ``u_link_reset``, ``u_bridge_reset``
     - desc_port, desc_link, core half of apb_bridge
   * - hub
     - ``u_hub_reset``
     - ``g_queue[q].u_queue_reset``, ``u_arbiter_reset``,
       ``u_context_reset``, ``u_coef_reset``, ``u_ingress_reset``,
       ``u_merge_reset``
     - both desc_queue, credit_arbiter, context_table, coef_store,
       ingress_unit, merge_unit
   * - engine ``e``
     - ``g_engine[e].u_engine_reset``
     - the engine's own input register (``reset_n``)
     - gf_engine ``e``

A second-level copy drives only its unit, and for most units the placer
puts it among the registers that it resets. Two units are spread out:

- ``u_link_reset`` drives the link's three stages: the credit register
  beside the port counts (x = 5 um), the middle stages (x = 52 to 72 um)
  and the push register at the hub's west edge (x = 118 um).
- ``u_merge_reset`` drives the merge unit in the hub and the gather halves
  under engines 1 and 2 (x = 62 to 278 um).

We keep one copy for each. A copy's net has the whole cycle with no logic
in front of the synchronous resets, and at about 1.33 ps/um of buffered
channel (200 ps for 150 um, section Engine port budgets) the 216 um of the
merge copy's net take under 300 ps of the 943 ps. Copies of their own would
change the ports of ``desc_link`` and ``merge_unit`` with no failing path to
show for it. The synchronizer drives six registers and each
region copy at most seven, so no net carries the reset along the strip to its
loads in one cycle. Before the tree, the synchronizer's plain flops reset
every top unit directly (section RTL freeze gives the failing paths). The
largest load of one copy is merge_unit's, about 900 flops, which is left to
the flow's buffering within the hub.

Because every branch has the same depth, every unit enters and leaves reset
at the same edge. A unit's registers clear at the edge after its copy
falls, so a ready register would still be 1 in the first cycle in which its
unit is in reset, and a transfer taken then would be lost when the buffer
behind it clears. ``desc_ready``, ``ing_tready`` and ``apb_pready`` are
therefore their registers ANDed with their unit's reset, and no port takes a
transfer while the logic behind it is in reset. The engines keep the timing
that they had, since they took the reset through a shared hub register and their own input register
before. The top's units now leave reset two cycles later. An assertion in
the top checks at every edge that the copies of each level agree.

The copies all have the same input, and Yosys's ``opt_merge`` merges equal
registers: without an attribute the 16 copies come out of synthesis as two
registers. ``reset_copy`` therefore puts the keep attribute on its register
and on its process, which holds each copy apart under its own name
(``u_west_reset.stage_reg``, ``g_engine[0].u_engine_reset.stage_reg``). The
top's synthesized netlist has all 16.

In test mode ``scan_mode`` bypasses the synchronizer but not the tree. The
copies are scan flops, so the test patterns control each unit's reset through
the chains. A bypass of the copies would bring back a mux in front of every
unit and the pin's net along the whole strip, which is the path that the
tree removes. ``reset_sync`` bypasses both its asynchronous stages and its
two plain flops, so a test mode core reset takes effect at the third edge
that sees it (two copies and the unit's registers), against the fifth in
functional mode, as the interface specification states in its section
Test mode.

The APB bridge's ``core_in_reset`` is taken from the bridge's own copy. It
keeps its meaning, that the core's units are in reset, because every copy
enters and leaves reset at the same edge.

Clock tree. The tree is built from BUFx12 and BUFx8 in RVT by the tree
builder, with sink clustering and no dummy loads. Its wires are estimated on
M5, and its layer range is M4 to M6 in the engine and M6 and M7 at the top,
where on M4 to M7 its nets took the signal nets' detours round the
channels' congestion. At the top the range holds for the tree's trunk
nets but not for its leaf nets (those that reach a register, memory,
block or clock gate), which the routers lay on the signal layers: in the
top's A0 layout of the release run of 09a31fa the 185 trunk nets have
5,896 of their 7,122 um of wire on M6 and M7, and the 757 leaf nets
12,535 of their 13,063 um on M2 to M4 (a reading of the routed database's
wires by a diagnostic script that is not committed). The engine's root
nets have the builder's non-default rule
(double spacing), and the top's nets the default rule. The clock
port's net, the builder's buffers, the clock gates and the buffers named
below are the only drivers of clock nets. The rules it is built to are the
120 ps slew limit at SS and balanced arrival at every register of one level.

The builder may drive leaf buffers from a branch buffer far from them: at
the top one in the hub drove the west gather bank's leaves 110 um away, at
284 ps of slew on the global route. Clock nets longer than 60 um are
therefore buffered before the tree is balanced. Before that, a register
or clock gate that stands more than 40 um from its leaf buffer moves to
the nearest leaf buffer of the same tree: on a placement with the north
pins off the grid's straps the builder hung a hub register from a west
column leaf 124 um away, and the balance then delayed every other
register toward it (run record top-grid-pads, trials pinx and pinx2).

The builder balances the tree under each clock gate apart from the free
tree, and the ends of the strip come out later than its middle. At the top
this left the context table's gated registers about 50 ps ahead of the
hub's free registers, and the west column 60 ps behind them. The flow
therefore balances the built tree itself. It walks the tree from the root,
and where every register of a subtree arrives more than a window ahead of
the latest register, it puts a BUFx2 in front of the subtree's driver and
measures again, with a window of 45 ps on the placement estimate. Each
buffer adds about 35 ps at SS, so the result lies within the window and
half a buffer. A second balance on the global route's estimate was tried
and is left off: each incremental route moved the gather banks' clock by
up to 70 ps, and the rounds raised every register by 80 ps.

The builder clustered the west column's registers under a subtree in the
hub's east half, and fed their leaves through about 200 um of repeated
wire, so the descriptor port's registers arrived last, 46 ps after the
registers' mean at SS and 49 ps at FF. Sign-off allows the registers on
port paths 5% of the period (47.15 ps) from that mean at every corner, and
the balance can only delay early subtrees. The west column's leaves are
therefore fed by one BUFx12 of their own, right after the builder, from
the tap whose arrival, with the feed at 0.4 ps a micron and the leaves'
own delay, meets the registers' mean arrival. The feed is buffered with
the other long clock nets, and the branch buffer that fed only those
leaves is removed. In a trial from the release run's placed database the
port skew came to 30.4, 24.8 and 31.7 ps at SS, TT and FF (run record
top-port-skew).

Each clock port drives only a root buffer beside it, since the constraints
drive the ports from a BUFx4. An engine whose feed from its tap is longer
than 50 um gets a repeater halfway, beside its clock pin; the outer
engines' feeds of over 100 um had reached 197 ps of slew at their pins.

The memory macros have a hold time of 50 ps on every input, so they are
clocked from leaves that arrive earlier than the registers that drive them.
Their clock pins are taken off the clock before the tree is built. Each
macro then gets its own BUFx12, fed from the point of the ungated tree that
puts it about 50 ps ahead of the registers' mean arrival. This covers the
macros' hold without delay chains. At the top each engine is hung on the
tree in the same way, ahead of the top's registers by its own register
insertion delay, which is read from the engine's final report, so that the
engine's registers are clocked together with the top's. At the top the
taps are chosen again on the global route's estimate, where the registers
arrive later than on the placement estimate. Port budgets count from the
registers' mean arrival, so the SDC is read again once the tree exists.

Clock gates (``clock_gate``, test enable from ``scan_en``) cover each engine's
datapath registers, each context's state, and the top's beat-wide
registers, with one gate for each buffer entry. The synchronous reset is ORed into every gate's enable, so a gated
register is cleared by reset. The context gates take it through one
register of the table. The other top gates take their unit's reset copy
directly, so their registers clear at the same edge as the rest of the
unit.

APB bridge. The APB half captures the access and toggles a request flag. The
core half sees the synchronized toggle, performs the access, stores read
data and error in held registers and toggles an acknowledge flag. The APB
half sees the synchronized acknowledge, raises ``PREADY`` and takes the held
data, which has been stable for two synchronizer cycles. On leaving reset
each half loads its toggle from its synchronized copy of the other's. The
core's reset state is synchronized into the APB domain; an access meeting it
ends with ``PSLVERR``.

Minimum reset lengths. The synchronizer and the tree delay both ends of a
core reset alike, so they set when a unit is in reset and not for how long.
The minimum length is the pulse that each unit needs at its own copy. A copy
stays low for as many edges as ``rst_n`` does, and for two more in
functional mode, because the synchronizer's output falls two edges after
``rst_n`` and rises four edges after it. In test mode the synchronizer is bypassed and the copy
is low exactly as long as the pin, so the pin alone must give each unit its
pulse:

.. list-table::
   :header-rows: 1

   * - unit
     - pulse at its copy
     - because
   * - every unit
     - 1 cycle
     - each register resets synchronously at one edge
   * - gf_engine
     - 1 cycle
     - the engine registers its reset once, and its gates and registers
       take that register together
   * - context_table
     - 2 cycles
     - the context gates open on the table's own reset register, so gated
       state clears at the second edge
   * - apb_bridge, core half
     - 16 cycles (15 ns)
     - an access whose setup phase meets the start of the reset reaches
       the core half three APB cycles later (pin register, access phase,
       request toggle), and must still find it in reset to end with
       ``PSLVERR``. ``core_reset_flag`` lasts as long and covers the APB
       half's check three cycles after it takes a result

The bridge sets the minimum. ``rst_n`` must stay low 16 core cycles, and at
least 3 APB cycles if the core clock runs faster than 1.06 GHz. The 34
cycles given here before could not be derived: the terms listed for them
(the synchronizer, the tree, the context gates and the APB half's 16
cycles) add up to 24, and the delays among them do not shorten the pulse.
The bench and the four-state reset simulation run the core
reset at 16 cycles. Run shorter, the bench's APB sweep fails at 4 and 10
cycles (an access that began with the reset ends without ``PSLVERR``) and
passes at 13, where the synchronizer's two extra cycles in functional mode
make up the rest (run record port-ready-reset). The units are in reset from the fifth reset cycle, so
the readies are 0 from that cycle and the valids from the sixth, and the
readies rise by the eighth edge after ``rst_n`` rises (the specification
allows 10).

``apb_presetn`` must stay low 8 APB cycles and at least 8 core cycles
(interface specification, section Resets). That covers its synchronizer,
the core half's sight of ``apb_reset_flag``, and a core access that
completes meanwhile, so the acknowledge toggle has settled when the APB
half reloads its request toggle.

Scan. Full scan with mux-scan flops (SDFHx1, which has only an inverting
output), one chain set per clock domain, at most about 600 flops a chain.
The RTL declares the scan ports and ties the outputs low. Every plain flop
is swapped for its scan twin after the floorplan, and the chains are
stitched by location after global placement. Each clock's flops are visited
in 5 um columns across the long side of the core, up one column and down
the next, and the sequence is cut into chains of equal length, one chain at
least for each clock. A synchronizer's second stage (the flop whose D pin
the first stage drives) follows its first directly, so the chain adds no
load to the first stage and never ends on it. Each scan output gets its own
buffer beside the port. Each engine stitches two chains behind its own
``scan_in`` and ``scan_out`` bits, and the top's own 16 chains use the
remaining bits. At the top, the engine chains on bits ``2e`` and ``2e + 1``
run from the scan input port through the engine to the scan output port
alone, as the RTL connects them, so the netlist matches the RTL at every
engine pin (572 flops each, 391 or 392 before the held lanes). The top's core flops make up its own 15 core
chains of equal length (530 or 531 flops in the present build), and its
APB flops the 16th (97). A chain through an engine used to take a head and
a tail of top flops so that all core chains came out at 475 flops, but the
equivalence check then saw eight engine inputs differ from the RTL. In
functional mode a scan input now reaches the engine's ``scan_in`` pin
across the strip under the port budget, which the engine's timing model
times because its scan arcs are not conditioned on ``scan_en`` (run record
top-structure).

Sizing
------

The requirements planned about 50,000 cells with four engines of about
7,000 cells each. Synthesis of the present RTL (Yosys against the
slow-corner Liberty, before scan, memories and engines not counted as
cells) gives more:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
   * - ``gf_engine``, one copy
     - 8,461
     - 1,144
   * - ``pequin_ece``, own logic
     - 23,142
     - 8,051
   * - block, E = 4
     - 56,986
     - 12,627

The planned size is therefore corrected to about 55,000 cells, 10% above
the first estimate, with about 7,900 for each engine. Before the clock
gates on the beat-wide registers (section RTL freeze) the top had 30,771
cells and the block 62,563. All cell counts are
estimates until placement, which adds the buffers of repair.

The engine is 21% over its estimate. Most of it is the multiply-XOR of a
64-bit word by four coefficients (about 2,150 of its cells are XNOR2), and
its 1,144 flops hold the input word, the accumulate register's word and
coefficients, the held lanes (512) and the drain beat. Before the held
lanes it had 7,948 cells and 783 flops, and the block 54,934 cells. The top
level's own logic is where the count grew. 5,632 of its 8,051 flops are
in beat-wide registers:

- two staging entries for each engine with their coefficients, 2,304
  flops (design review, row S3)
- the two-entry ingress port buffer, 512 flops (row R3)
- the eight-beat egress buffer, 2,048 flops (row R2)
- the gather register, split by side, and the egress port register, 768
  flops

The kit's flops have no enable pin. In the synthesis above each of these
bits had a multiplexer for its load enable. The registers that load on an
enable are now clocked through a gate for each entry instead (section RTL
freeze).

We keep E = 4. Each engine has four banks, and the block adds two queue
memories and the coefficient memory, so it holds 4E + 3 macros, which is
the required 19 only for E = 4. Each engine takes 8 bytes a cycle, so one
256-bit beat a cycle (the specification's 32.0 bytes per cycle) needs at
least four engines. For comparison we synthesized the top of the RTL
before the clock gates with ``NUM_ENGINES`` set to 3 and to 5 (neither was
simulated):

.. list-table::
   :header-rows: 1

   * - E
     - top level's own cells
     - block cells
     - macros
     - bytes per cycle at most
   * - 3
     - 26,037
     - 49,881
     - 15
     - 24
   * - 4
     - 30,771
     - 62,563
     - 19
     - 32
   * - 5
     - 32,917
     - 72,657
     - 23
     - 32

E = 3 meets the planned 50,000 cells but neither the macro count nor the
throughput, and E = 5 adds cells and macros for no throughput, because the
egress carries one beat a cycle. Both levels stay under the specification's
synthesis limits (14,000 cells for an engine, 44,000 for the top).

Floorplan
---------

The block is a strip of 334.08 by 84.24 um (core 333.00 by 83.16 um, with
0.54 um on every side). From west to east it holds the west column, two
engines, the hub and two more engines. The engines stand in a band across
the middle, between a north channel for the word links and a south channel
for the drain side. The outline follows the two budget tables below and the
global route of the trials in run record top-floorplan-budget.

Staging registers. The staging entries stand in the hub. Fixed in bands
over their engines' word pins, with the 256-bit beat carried to each engine,
they filled the north channel over the west engines and the global route
diverged (run record top-channel-fix). The entries of the outer engines
(0 and 3) stand in register clusters at the hub's west and east edges under
the north channel, where their word links leave the hub; left to the
placer, those links missed setup by 72 ps at the global route (trial A2).

Gather register. Each half of the gather register stands in the south
channel in a band of twelve rows right under the drain pins of the inner
engine of its side (engine 1 to the west, engine 2 to the east), bit i under
the pin of ``drain_data[i]``; the flow places and fixes these registers
before global placement. The outer engine's drain wires then end under the
inner engine, about 55 um from their pins, and one 256-bit bus a side runs on
to the hub. With the gather register as one block of registers in the hub,
the synthesized OR of all four engines drew every engine's 256 drain wires
along the south channel to the hub, 512 and more of them beside the inner
engines.

Outline. The core was first sized from the synthesized area at 52%
utilization. That outline (331.56 by 83.70 um) and four narrower ones
overflowed the global route (run record top-channel-fix), and the budget
tables showed why: the hub's logic did not fit the hub. With the clock gates on the beat-wide registers and the
narrower engine (section RTL freeze), synthesis now gives:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - top level's own cells (23,142)
     - 3,861
   * - engine cells, 4 x 7,948
     - 4,147
   * - 16 fakeregfile_128x64
     - 4,494
   * - 2 fakeregfile_64x64
     - 468
   * - 1 fakeram_256x64
     - 702
   * - total
     - 13,672

At 52% this asks for 26,290 um2, a 4:1 core of about 324 by 81 um. With
the held lanes the engine synthesizes to 1,132 um2, and the total comes to
14,053 um2, 50.7% of the committed core. Three
trials on that outline (A1 to A3) overflowed the global route, the best by
185 tracks, because the hub cannot hold its logic at the placer's density
there. The core was then 333.00 by 81.00 um, the smallest of the trials
whose global route had no overflow (C2). Builds of that outline from an
empty build folder overflowed by 86 to 204 tracks at the global route,
mostly on M6 in the channels, and the clock's trunk nets to the gather
banks took detours that clocked the banks up to 130 ps late (run record
top-global-route-closure). Each channel is therefore 1.08 um (4 rows)
taller, and the core is 333.00 by 83.16 um (27,692 um2). The block starts
at 49.4% at synthesis, and the die is 28,143 um2, within the goal of
28,200 um2. The 52% start stays a listed miss.

Budget. ``flow/floorplan_budget.py`` gives every cell of the top's netlist a
unit (a register by its name, a gate by the registers that its output
reaches first, or else by those that feed it), places each unit in the
region that this section gives it, and prints two tables for the outline of
the settings. The first holds each region's placed cells (scan flops, and
the growth that placement added) against its free area, at a local
density of 0.70 at most. The second counts the nets that cross each face
of the engines and the hub, by unit, against the horizontal tracks left
after the global router's adjustments, at 75% at most. The tables below
are its output for the present settings, with the netlists and the placed
top of the release run of fad3383 (``python3 flow/floorplan_budget.py
--build`` on that run's build folder, growth 1.146).

Table 1. Area by region (scan flops, growth 1.146, limit 0.70)

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - free (um2)
     - cells by unit (um2 placed)
     - cells (um2)
     - density
   * - west column
     - 0.54 0.54 to 7.06 83.70
     - 509
     - desc_port 110, apb_bridge 64, engine_chain_gates 2, reset_west 1, desc_link_west 1
     - 178
     - 0.35
   * - north channel, engine 0
     - 7.06 71.82 to 62.35 83.70
     - 627
     - desc_link_middle 42
     - 42
     - 0.07
   * - south channel, engine 0
     - 7.06 0.54 to 62.35 11.88
     - 597
     - none
     - 0
     - 0.00
   * - north channel, engine 1
     - 62.35 71.82 to 117.65 83.70
     - 627
     - none
     - 0
     - 0.00
   * - south channel, engine 1
     - 62.35 0.54 to 117.65 11.88
     - 597
     - gather_west 137
     - 137
     - 0.23
   * - hub
     - 117.65 0.54 to 222.89 83.70
     - 7265
     - egress_buffer 970, context_table 753, egress_port 413, staging_3 379, staging_0 312, staging_1 311, staging_2 310, ingress_port_buffer 243, ingress_unit 228, desc_queue 185, merge_unit 146, credit_arbiter 115, apb_core 96, coef_store 49, desc_link_hub 43, context_tags 42, reset_hub 4, apb_bridge_core 4, ties 0
     - 4602
     - 0.63
   * - north channel, engine 2
     - 222.89 71.82 to 278.18 83.70
     - 627
     - none
     - 0
     - 0.00
   * - south channel, engine 2
     - 222.89 0.54 to 278.18 11.88
     - 597
     - gather_east 137
     - 137
     - 0.23
   * - north channel, engine 3
     - 278.18 71.82 to 333.54 83.70
     - 628
     - none
     - 0
     - 0.00
   * - south channel, engine 3
     - 278.18 0.54 to 333.54 11.88
     - 598
     - none
     - 0
     - 0.00

Table 2. Tracks by cross-section (horizontal tracks after the global router's adjustments, limit 75%)

.. list-table::
   :header-rows: 1

   * - cut
     - lane
     - nets by unit
     - nets
     - tracks
     - use
   * - west column | engine 0 (x = 7.06)
     - north channel
     - desc_port to desc_link_middle 57; smaller flows (12) 22
     - 79
     - 604 (M2 215 + M4 222 + M6 166)
     - 13%
   * - west column | engine 0 (x = 7.06)
     - south channel
     - smaller flows (1) 1
     - 1
     - 577 (M2 206 + M4 212 + M6 159)
     - 0%
   * - west column | engine 0 (x = 7.06)
     - M6 over the engine
     - apb_bridge to apb_core 43; apb_core to apb_bridge 33; smaller flows (8) 11
     - 87
     - 300 (M6 300)
     - 29%
   * - engine 0 | engine 1 (x = 62.35)
     - north channel
     - staging_0 to engine 0 word_* 101; desc_link_middle to desc_link_hub 66; smaller flows (12) 21
     - 188
     - 604 (M2 215 + M4 222 + M6 166)
     - 31%
   * - engine 0 | engine 1 (x = 62.35)
     - south channel
     - engine 0 drain_* to gather_west 256; merge_unit to engine 0 drain_* 10; smaller flows (2) 2
     - 268
     - 577 (M2 206 + M4 212 + M6 159)
     - 46%
   * - engine 0 | engine 1 (x = 62.35)
     - M6 over the engine
     - apb_bridge to apb_core 43; apb_core to apb_bridge 33; smaller flows (8) 11
     - 87
     - 300 (M6 300)
     - 29%
   * - engine 1 | hub (x = 117.65)
     - north channel
     - staging_0 to engine 0 word_* 101; staging_1 to engine 1 word_* 101; desc_link_middle to desc_link_hub 66; smaller flows (13) 22
     - 290
     - 604 (M2 215 + M4 222 + M6 166)
     - 48%
   * - engine 1 | hub (x = 117.65)
     - south channel
     - gather_west to egress_buffer 256; merge_unit to engine 0 drain_*, engine 1 drain_* 8; smaller flows (7) 9
     - 273
     - 577 (M2 206 + M4 212 + M6 159)
     - 47%
   * - engine 1 | hub (x = 117.65)
     - M6 over the engine
     - apb_bridge to apb_core 43; apb_core to apb_bridge 33; smaller flows (8) 11
     - 87
     - 300 (M6 300)
     - 29%
   * - hub | engine 2 (x = 222.89)
     - north channel
     - staging_2 to engine 2 word_* 101; staging_3 to engine 3 word_* 101; smaller flows (11) 19
     - 221
     - 604 (M2 215 + M4 222 + M6 166)
     - 37%
   * - hub | engine 2 (x = 222.89)
     - south channel
     - gather_east to egress_buffer 256; merge_unit to engine 2 drain_*, engine 3 drain_* 8; smaller flows (6) 8
     - 272
     - 577 (M2 206 + M4 212 + M6 159)
     - 47%
   * - hub | engine 2 (x = 222.89)
     - M6 over the engine
     - none
     - 0
     - 300 (M6 300)
     - 0%
   * - engine 2 | engine 3 (x = 278.18)
     - north channel
     - staging_3 to engine 3 word_* 101; smaller flows (6) 10
     - 111
     - 604 (M2 215 + M4 222 + M6 166)
     - 18%
   * - engine 2 | engine 3 (x = 278.18)
     - south channel
     - engine 3 drain_* to gather_east 256; merge_unit to engine 3 drain_* 10; smaller flows (2) 2
     - 268
     - 577 (M2 206 + M4 212 + M6 159)
     - 46%
   * - engine 2 | engine 3 (x = 278.18)
     - M6 over the engine
     - none
     - 0
     - 300 (M6 300)
     - 0%

The hub stands at 0.63 in the first table. Trial A1 put it at
0.75, and the placer's timing and routability inflation took it past its
area; A2 and A3 put it at 0.71 and still overflowed, over the memories in
its middle, so the budget keeps 0.70 as the limit and the outline gives
the hub some room below it. The west column needs a third of its area, and
the channels beside the engines hold only the gather banks, the descriptor
link's middle stage and the repair buffers that placement adds. No cut uses
more than 48% of its tracks at the top's adjustments (under 60% at the
engine's, which the top used before; see Global route of the top).

Channels. The second table gives each channel its height. The north channel
carries both west engines' word links (101 wires each) and the descriptor
link (66) beside the hub's west face, 290 nets, and the south channel the
gather bus (256) and the drain requests, 273 nets. The north channel is
11.88 um (44 rows) and the south channel 11.34 um (42 rows), each under 60%
of its tracks at the engine's adjustments and under 50% at the top's. At
10.80 and 10.26 um, under two thirds at the engine's adjustments, the
global routes of clean builds still overflowed there. The APB bridge's 76 wires between its two
halves cross over the engines on M6.

Engine outline. The engine is as tall as the band. Its synthesized cells
(1,037 um2), their scan flops (57 um2) and its four banks (1,124 um2) make
2,218 um2. The first outline, 62.856 by 59.94 um with a core of 61.776 by
57.78 um, was as wide as 62% utilization asks. Four engines of that width
leave the hub too narrow for its logic within the top's die area goal of
28,200 um2 (see Global route of the top), so the engine was narrowed to
55.296 by 59.94 um, with a core of 54.216 by 57.78 um (3,133 um2). That is
69.0% at synthesis and 70.8% with scan (run record engine-outline). With
the held lanes (section RTL freeze) the cells take 1,132 um2 and the engine
stands at 72.0% at synthesis, so its target range moved from 67 to 71% to
70 to 74%. It places at 77.8% at the stitch stage against a ceiling of 78%,
and its detailed route needs about 30 iterations against 10 before (run
record interleaved-held-lanes). The
width is a multiple of the site (0.054 um) and of the M5 pitch (0.048 um),
so two engines of a pair can abut. An engine's pins then meet the top's M5
tracks when its corner stands on the 48 nm grid in R0, and 24 nm off it in
MY. The top places the narrower engine (see below).

Engine layout. The banks stand in one row at y = 7.584 um, 6.504 um above
the engine's core edge. A bank has its pins on its west edge in R0 and on
its east edge in MY, so each half of the engine holds a pair that faces a
10.34 um logic column (bank 0 MY and bank 1 R0 in the west half, bank 2 MY
and bank 3 R0 in the east), and banks 1 and 2 stand back to back. The input
register and the multipliers sit in the 17.7 um band north of the row, under
the word-link pins, and the drain register in the band south of it, over the
drain pins. Every macro keeps a 0.54 um halo, and a further 1.08 um strip
beside each bank's pin edge is kept free by a soft blockage for the hold
buffers of the B0 change.

.. list-table::
   :header-rows: 1

   * - bank
     - orientation
     - x (um)
     - pin edge x (um)
   * - 0
     - MY
     - 0.564
     - 8.924
   * - 1
     - R0
     - 19.266
     - 19.266
   * - 2
     - MY
     - 27.636
     - 35.996
   * - 3
     - R0
     - 46.338
     - 46.338

Every data, address and enable pin of a bank is centred on an M4 track, and
every pin edge lies between two M5 tracks (12 nm plus a multiple of 48 nm),
so a bank can move only by multiples of 48 nm. Narrowing the outline moved
banks 1 and 2 by 3.792 um and bank 3 by 7.584 um. The M5 supply straps start
3.234 um into the core, so that the pair nearest each pin edge stands at
least 2.28 um off it in the logic column and 0.58 um off it over the bank
(run record engine-route). In the 10.34 um columns the vertical wires
filled M5 beside the pin edges, and the detailed route ended on a marker
where a wire dropped to M4 against a bank's obstruction. The global route
therefore gives M5 half its tracks in the strip beside each pin edge (run
record engine-outline).

The word link, clock, reset and scan pins are on the north edge and the
drain pins on the south edge, all on M5, four tracks apart. The 267 south
pins need 51.3 um, so both edges are open from 1.5 to 53.8 um. The engine
routes signals on M2 to M6, but on M6 only over the middle pair of banks,
from 1.08 um beyond them on every side (x 18.19 to 37.08 um, y 6.50 to
42.26 um), where M1 to M4 are the banks' and M6 is the one horizontal layer
between the two logic columns. Elsewhere M6 holds only the engine's supply
straps and is left to the top, which routes across the engine there between
the straps (see Global route of the top). The engine's abstract blocks M1 to
M5 whole and M6 over that band, and the stage that writes it stops if a
signal wire of the engine lies on M6 outside the band. With no M6 at all,
the engine's own global route overflowed by 3,450 tracks over the bank row;
with M6 over the band alone it has no overflow (run record top-channel-fix).

West column and hub. The west column is 6.52 um wide (x = 0.54 to
7.06 um). It holds the descriptor and APB port registers, the descriptor
port buffer with its credit counts, the APB bridge's APB half, and the
gates that hold the engines' scan chains in test mode. It needs a third of
its area, and a wider column drew the hub's registers into it (trial t1).
The hub takes the 105.24 um between engines 1 and 2 (x = 117.65 to
222.89 um). The hub holds the two descriptor queues with their memories
and the credit arbiter beside the context table at its west side, the port
skid, the staging entries, the merge unit and the egress buffer; the gather
halves stand under the inner engines (see above). The coefficient memory
stands in the middle of the hub in R0. The queue memories stand in MY with
their pins facing east, against the coefficient memory's east side, their
halos touching. The descriptor link's middle stage stands in a register
cluster in the north channel halfway between the west column and the hub
(x = 52 to 72 um).

Placement by data flow. Every unit stands in the region that the first
table gives it. During global placement soft blockages keep the placer out
of the channels beside the engines, which the crossing buses need, and are
taken off before legalization, so that repair buffers can still stand
there. The two south channels that hold the gather banks stay open: the
hub's south-side logic spreads beside the banks. With those channels kept
out as well, the placer diverged on the outline of trial A3, and on the
outline of trial C2 the global route overflowed by 25,185 tracks over
engines 1 and 2 (run record top-floorplan-budget). Register clusters in a
channel keep their columns open.

Engine copies. Engines 0 and 1 stand west of the hub in R0 and engines 2 and
3 east of it in MY, so that every engine's pins stay on its north and south
edges. Adjacent engines abut.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
     - layer
   * - ``clk``, ``rst_n``, ``ing_*``
     - north
     - 118 to 221 um, over the hub
     - M5
   * - ``egr_*``, ``cpl_*``
     - south
     - 118 to 221 um, under the hub
     - M5
   * - ``desc_*``, ``apb_*``, ``scan_*``
     - west
     - 2 to 80 um
     - M4

Power grid. The engine has M1 and M2 rails, M5 straps (0.12 um wide, a pair
every 4.32 um) and M6 straps (0.288 um, a pair every 5.4 um), which are its
supply pins. The banks' M4 rails join the M5 straps that pass over them. The
top has M1 and M2 rails and M5 straps (0.12 um, a pair every 5.4 um) where
its own cells stand, and M8 and M9 straps (0.6 um, a pair every 6.48 um)
over everything, with the M9 straps as its supply pins. The engines' M6 pins
join the M9 straps, and the M5 straps the M8 straps, through stacked vias
with a cut pitch of 0.114 um, which keeps the V6 and V8 cuts apart. The top
routes signals on M2 to M7.

The top's M5 straps run up to the last row and drop to every row's rail
through M3 and M4 pads, so a pin on M5 above a strap pair can leave the
edge only by a jog between those pads. The north and south pins therefore
stand at least 0.1 um off each pair's column. With 25 of the 595 M5 pins
over a strap, the detailed route's last markers stood at the pair at
x = 190.5 um for 5 to over 40 iterations; with the pins off the straps
the same placement's route ended clean at its 8th iteration (run record
top-grid-pads, trials pinx and pinx2).

A stacked via leaves a pad on each layer between its ends, as wide as the
overlap of the two straps that it joins. With 1.2 um straps on M8 and M9 the
M6 pads of the M5 to M8 stacks were 1.194 um tall and the M7 pads of the
engines' stacks 1.2 um wide, against the deck's 640 nm limit across the
routing direction of M6 and M7 (rules M6.W.2 and M7.W.2, 171 and 17 markers
on the windows that sign-off drew in the release run of 2c4bcd5, and 461 and
374 pads on the whole die). Straps of 0.6 um at half the pitch keep the
metal and the number of cuts. On that run's routed top, with the grid built
again both ways and fed over the M9 straps, OpenROAD's static analysis gave
2.34% on VDD and 1.55% on VSS with the old straps, and 1.62% and 1.40% with
the new ones.

The top's grid stands 0.27 um (one row) off the engines and the
coefficient memory, inside their 0.54 um placement halo, so that the M5
straps of the channels reach the VDD rail of the last row beside the
engines. Each descriptor queue (6.8 mW in the sign-off's power run) has a
grid of its own, with no halo: four pairs of M5 straps every 2.16 um,
joined to its M4 pins and to the M8 straps. The one pair of the top's
5.4 um pitch that used to cross a queue left 3.5% of drop on VSS. The four
pairs take 40 of the 175 M5 tracks over each queue, against 10 before (run
record top-ir-drop).

Global route of the top. With the engines blocking M1 to M6, M7 (vertical)
was the top's only layer over them, so every wire between the west column or
the west engines and the hub ran along the channels, whose horizontal tracks
(M2, M4, M6) it overfilled beside the hub's west edge: 12,785 tracks of
overflow after 20 congestion iterations, and a detailed route that could not
come out clean (run record top-channel-fix). The engines leave M6 to the
top everywhere but over their middle pair of banks. The release build of
commit 829fc69 still overflowed by 1,444 tracks, all of them between
x = 100 and 149 um, because the hub's logic spilled into the channels beside
engine 1 and into the west column. With the outline and placement above,
the global route of trial C2 had no overflow, and a build of the committed
settings from an empty build folder left 86 tracks on M6, 136 after the
retap (run record top-floorplan-budget), against 1,444 in the release
build.

Register clusters of the top. The context table's tag registers stand in
a box at the hub's west edge (x = 118.6 to 130.6 um, y = 30 to 45 um), beside
the ingress unit that compares beat tags with them, and are fixed before
global placement. The queue memories stand about 50 um east of them, on
the coefficient memory's east side with their pins facing east, and the
credit arbiter is left to the placer in the hub, so every path of the grant
loop stays in the hub, within about 70 um. No grant-loop path fails at the
global route of trial C2 (run record top-floorplan-budget). In trials T7 to T10 (run
record top-timing-closure) the arbiter's registers were fixed beside the
queue heads in the west column instead. The loop then spanned the west
column and the hub whichever end the registers stood at, and the failure
only moved between the queue head to grant paths and the tag paths (-298
to -407 ps at the global route).

Layer adjustments. The global router lowers each layer's capacity before
it routes. The engine takes 50% off M2, 30% off M3 and 20% off M4 to M6.
The top takes half of that (25%, 15% and 10%). At the engine's amounts the
top's global route had no overflow only because it sent 1,403 nets round
detours of more than twice their half-perimeter, in the hub and the south
channel under engine 2, while the detailed route of the same layout needed
only 7 iterations to end clean. The detours made the gather banks' clock
120 ps later than the earliest registers and left 303 pins over the slew
limit. At the top's amounts the same clock tree database routed globally
with no overflow after every repair, the registers within 55.5 ps of each
other and 6 pins over the limit (run record top-global-route-adjustments).

Repair at the global route. Both levels repair slew, capacitance, setup
and hold once more on the global route's estimate, route the touched nets
again incrementally, and then repair slew in rounds on the new routes,
each followed by an incremental route of the nets that it touched, until
the routed estimate shows no pin over the limit (at most six rounds). The
engines have no rows, so a repeater that a round places over one is moved
into the channel above or below it before legalization, which would
otherwise put it back beside its driver at the hub's west edge (run record
global-route-slew-rounds). At the top the repair reads the routed
estimate back from a SPEF file and estimates the nets that it creates from
their placement, because with the global router following each change
``repair_design`` had not finished its first pass over the top's 36,000
nets after 25 minutes. Without this repair the top's global route left
over 870 pins above the slew limit, on nets that the router takes round
detours (run record top-global-route-closure).

The functional SDC holds ``scan_mode`` at 0, which leaves its net without
slews, as for ``scan_en``. Its net runs from the west edge to the engines'
scan gates and the reset bypasses (811 ps of slew at the global route of
a clean build), so the flow lifts its case analysis while
``repair_design`` buffers nets, and only then. With ``scan_mode`` free,
the reset paths through the bypasses would be timed as functional paths.

Post-route ECO. Both levels are repaired once more on the extracted layout
after detailed routing: slew and capacitance with a 10% margin, hold with a
10 ps margin, and setup. Cells that were placed keep their places. Only the
nets that the repairs touched (new nets, and nets with a pin on a new,
resized or moved cell) lose their wires and are routed again, globally and
in detail. Every other net keeps its wires unless the detailed router
reroutes it to clear a marker (run records post-route-eco and
post-route-eco-incremental). Where a pin of an untouched net loses its
access point (DRT-1231), that net is routed again too, up to five times.
On the top of the release run of 2c4bcd5 four pins lost their access, and
the router ended at 24,412 markers, of which sign-off's routing check
found 3 (run record top-global-route-closure).

The repaired layout is then extracted once more, and every signal net with
a pin over 114 ps on that extraction is split on its routed wire as in the
B0 ECO below, with only the touched nets routed again. The ECO's
incremental global route had sent nets of the south channel under engines
2 and 3 round by the north channel, which left 75 pins over 120 ps at the
top in the clean build of 6225b7a (run record post-route-eco-split). A
layout with no pin over the limit, as the engine's normally is, goes to the
finish unchanged. The split layout is then extracted once more, and the cells of
every setup path within 2 ps of missing take a faster threshold, which
keeps the wires. The ECO's reroute had taken one input path of the top
from +9.6 to -2.1 ps in the clean build of 9e45888, after its repair had
judged the layout (run record post-route-setup-swaps).

B0 ECO. The B0 stepping's script (eco/) repairs a copy of each level's A0
database on its extraction: slew with a 10% margin, hold with a 5 ps
margin, and setup; legalizes only the new and resized cells; destroys the
wires of the touched nets; and routes them globally with a plain global
route, which leaves every net that has wires as it is, the clock nets
among them, and counts those wires as used tracks. Nets still over 85.5 ps
on the stage's extraction are then split on their routed wires, and the
remaining slew pins and the setup paths within 2 ps of missing take a
faster threshold. The B0 session reads the LVT flops as well, so that a
flop whose own output stays over the limit can take one; the A0 flow
keeps every flop at RVT. The global router's incremental mode, which the script
used before, counted the destroyed wires' tracks as used too, and sent
short nets of the hub's south rows round by the die's north edge: 355 pins
over 90 ps in the top's B0 of the release run of fad3383, and none with
the plain route, the split and the swaps in trial b0gr on the same A0
database (run record top-b0-eco). The A0 post-route ECO keeps the incremental mode.

In the engine the B0 repair and the split work to 90 ps itself. Each bit
of the write data there drives a bank's pin and two held-word flops, and
the flops that spill over the bank's ends bring their nets down the pin
edge. With the 10% margin the ECO rerouted 573 nets, and its route held
two markers at bank 0's pin edge to the last iteration. With none it
reroutes 140, the split buffers one net, and the Vt swaps take the ports
and the pins within 3% of the limit (run record engine-b0-pin-edge).

Over a hardened block whose abstract blocks the layers up to the one below
the top's top layer, the global router also gives that top layer no tracks,
although the block leaves it free; this was seen with M7 over engines that
blocked M6. The top therefore routes globally on M2 to M8 with M8 given no
capacity (M8 carries power only), and detailed routing stops at M7. On the
placed top of the first floorplan this took the vertical overflow of the
global route from 13,800 tracks to 14 and the total from 70,901 to 55,156
tracks, with no congestion iterations (run record top-global-route).

After placement the engine is at 75.5% utilization (run record
engine-outline). In the release build, with engines of the first outline,
the top is at 59.6% counting each engine by its placed content, and at
80.8% counted with every engine's whole outline, as sign-off counts a
hardened block.

RTL freeze
----------

The RTL was frozen at commit 1be7eee with ``NUM_ENGINES`` = 4, and has
changed since only as listed at the end of this section. The outlines are
fixed:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization at synthesis
   * - ``pequin_ece``
     - 334.080 by 84.240
     - 0.540 0.540 to 333.540 83.700 (333.000 by 83.160)
     - 49.4%
   * - ``gf_engine``
     - 55.296 by 59.940
     - 0.540 1.080 to 54.756 58.860 (54.216 by 57.780)
     - 69.0%

The synthesized area at 52% asks for a core of 27,412 um2, which gave the
first outline, 331.56 by 83.70 um (core 330.48 by 82.62 um, 52.2%). Its
global route overflowed in the channels beside the hub, and with the
engines' M6 open to the top it still overflowed by three times as much as
the wider outline (run record top-channel-fix, trial T2), so the block was
frozen on a wider outline (355.752 by 88.560 um). The outline above
replaced it after the budget tables and trials of run record
top-floorplan-budget (section Floorplan); three trials at 52% overflowed
again, so the 52% start stays a listed miss. The requirements fix the
outline at RTL freeze. Both outlines changed after it, the engine's from
62.856 to 55.296 um wide and the top's as above, because the frozen top
outline neither routed nor met the die area goal; the change is listed
here and in the changes below, and the locked limits are unchanged. A later
change to the RTL needs a reason from a report, a review or a failing test,
which its commit gives.

Changes after the freeze:

- The core reset tree (section Clocks, resets and modes) replaces the
  synchronizer's direct reset of every top unit. The core reset's fanout
  failed 845 endpoints at the top's global route, and the worst routed path
  of the top started at it (run record top-timing-closure). The change adds
  ``reset_copy`` and the copies in ``pequin_ece``; the units, the engine and
  the outlines are unchanged. The minimum core reset was given as 34 cycles
  with the tree and is now derived as 16 (section Clocks, resets and
  modes).
- Descriptor queues and credit arbiter moved into the hub beside the
  context table, with a registered link from the port at the west edge and
  free-entry credits at the port (``desc_port``, ``desc_link``,
  ``desc_queue``; see Internal interfaces). Reason: run record
  top-timing-closure, trials T7 to T10. The arbiter's one-cycle grant loop
  spanned the west column and the hub, and fixing its registers at either
  end only moved the failure (-298 to -407 ps at the global route). The top
  synthesizes to 30,358 cells (4,667 um2) against 29,913 (4,593 um2), 148
  more flops, which raises the utilization at synthesis from 46.4% to 46.7%.
  With the engine's first synthesis (7,739 cells) the
  block comes to 61,314 cells at synthesis, 23% over the planned 50,000.
- ``desc_ready``, ``ing_tready`` and ``apb_pready`` are their registers ANDed
  with their unit's reset (``desc_port``, ``ingress_unit``, ``apb_bridge``).
  Reason: design review, case D3. A ready register still 1 in the first
  cycle of its unit's reset took a transfer that the reset then lost. The
  change adds an AND gate at each of the three outputs, and the buffers
  behind them still take the register alone. The top then synthesized to
  30,106 cells (4,656 um2) and the engine to 7,952, 61,914 cells for the
  block (24% over 50,000). The same flow gave 31,119 cells (4,675 um2) for
  the RTL before the gates, and 31,668 with the AND inside the buffers, so
  the mapping moves the top's count by about 3% between near-identical
  inputs, and these counts hold to that.
- The beat-wide registers are clocked through a ``clock_gate`` for each
  entry: the ingress port buffer, the staging data and coefficients, the
  egress buffer, the egress output register and the completion register
  (28 gates, 36 with the context table's). Reason: the top's own cells did
  not fit the hub, and what spilled into the channels beside it overflowed
  the global route there (section Floorplan). Each bit of these registers
  had a multiplexer for its load enable and its reset. The entries of one
  buffer now all load the same reset-masked value, so synthesis keeps one
  AND gate for each bit of the buffer, and the enable goes to the gate
  alone. The staging data gate opens on the free entry whenever the port
  buffer holds a beat, without the tag compare, which is too deep for a
  gate enable (run record top-clock-gates). A free entry is read by no
  one, and the compare no longer lies on the staging data's path. The
  gates of the ingress port buffer and the egress output register take
  ``ing_tvalid`` and ``egr_tready``. Gates on the descriptor path's 64-bit
  registers, the arbiter's grant data and the coefficient store's read
  data were tried and taken out again: their enables arrived up to 210 ps
  after the early gate clock at the global route (run record
  top-floorplan-budget, trial t3), for a saving of a few hundred cells.
  The APB bridge's 32-bit registers keep their enables, because they carry
  the data of its clock crossing. Synthesis against that of commit
  6c4ee71:

  .. list-table::
     :header-rows: 1

     * - top level's own logic
       - before
       - after
     * - cells
       - 30,772
       - 23,142
     * - flops
       - 8,051
       - 8,051
     * - cell area (um2)
       - 4,702.5
       - 3,860.6
     * - OAI22x1
       - 3,425
       - 118
     * - AO21x1
       - 4,544
       - 2,918
     * - AND2x2
       - 1,334
       - 649
     * - ICGx1
       - 8
       - 36

  The bench figures are unchanged, and the bench, coverage and mutants
  pass. The hold buffers of the clock tree stage rose (1,506 to 4,960 in
  the first version with 46 gates), mostly on scan inputs: the chains are
  stitched by location, and a hop from a flop under one gate to a flop
  under another sees the skew between the gated branches.
- The engines' scan chains reach the scan ports through an AND with
  ``scan_mode`` at each end, so that with ``scan_mode`` at 0 the engines'
  ``scan_out`` bits are 0 and their chain inputs see 0 (the interface
  specification, section Ports). Reason: the far engines' chain ends ran
  300 um to the west edge and missed the ports' functional budgets by up
  to 165 ps at the global route (trials t2 and t3), and in functional mode
  these ports carry nothing. In shift mode the gates pass the chains, and
  the stitch keeps the output gate and adds the port buffer after it. The
  bench checks that these ``scan_out`` bits read 0 outside test mode, and
  all 24 chains pass the scan shift check.
- The engine's outline went from 62.856 to 55.296 um wide (section
  Floorplan, Engine outline), with the RTL unchanged. Reason: the top's
  global route overflowed beside the hub, whose logic does not fit between
  engines of the first width within the die area goal. The engine then
  rises from 60.5% to 69.0% at synthesis and routes globally without
  overflow (run record engine-outline).

- Lanes 0 and 2 of each engine hold the words that they last wrote
  (section Datapath and pipeline, Held lanes). Reason: the top's goal of
  32.0 bytes per cycle with fragments sent offset by offset failed at
  26.37 in release 1.1, because a job-order drain found too few read-free
  cycles (read-port budget above, run record interleaved-drain). The
  change adds 512 data flops, two tags and a select before the XOR of the
  accumulate stage. To keep the engine in its outline and its two scan
  chains within 600 flops, the multiply moves into the accumulate stage,
  whose register holds the 64-bit word and four coefficients instead of
  four 64-bit products, the coefficients are turned into bank order ahead
  of it (a select on 32 bits instead of 256), and the input and
  accumulate data registers have no reset (their valid bits do). The
  engine synthesizes to 8,461 cells, 1,144 flops and 1,132 um2 against
  7,952 cells, 783 flops and 1,037 um2, places at 79.0% against 75.5%,
  and its chains hold 572 flops each against 392 (run record
  interleaved-held-lanes). The interleaved run then measures 32.00 bytes
  per cycle, and the workload, lockstep and latency figures are
  unchanged.
