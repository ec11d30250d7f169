Top clock tree and the context gates
====================================

The first clock tree of the top (a trial on the placed top, with the engine's
views from its placed database) reached the top's registers at a mean of
479 ps at SS. The memories were hung on the tree about 50 ps ahead of that,
and each engine ahead of it by its own register insertion delay (248 ps):

::

   g_engine[0].u_engine clocked from clknet_0_clk, tap at 188.4 ps, buffer 62.0 ps, target 231.4 ps, registers at 479.2 ps
   u_coef_store.storage.macro clocked from clknet_5_26_0_clk_regs, tap at 372.6 ps, buffer 49.8 ps, target 429.2 ps, registers at 479.2 ps

Setup repair then found 2,421 failing endpoints, worst -298.8 ps, and had
not finished its first pass after 40 minutes. The worst endpoints are the
enables of the context table's clock gates, one for each context's 128
state registers:

::

   Startpoint: u_ingress_unit.head_tag[7]_reg
   Endpoint: u_context_table.contexts[2].state_gate.latch_gate
   564.0 ^ u_ingress_unit.head_tag[7]_reg/CLK
  1411.9 ^ u_context_table.contexts[2].state_gate.latch_gate/ENA
  1178.4 ^ u_context_table.contexts[2].state_gate.latch_gate/CLK
   -98.8   library setup time
  -360.4   slack (VIOLATED)

Cause
-----

- The enable is the beat's tag lookup itself: the head tag is compared with
  every context's tag, the match selects the context, and the hit opens that
  context's gate in the same cycle. The path takes 848 ps from clock to
  ENA, 300 ps of it in repeaters across the hub.
- Each gate sits high in the tree, 235 ps after the clock port, because its
  128 registers are spread over the hub and need three buffer levels below
  it. Its enable therefore has about 250 ps less than a register's data.
- With ideal clocks the same path missed by about 30 ps only, which the
  placement figures did not show.

The placement stage cannot recover this, so it needs an RTL change: the
gate enables must come from registers. Until that change is through layout
the top's setup repair is limited to the worst tenth of its failing
endpoints, so that the stage ends in minutes, and the top is taken to GDS
with the miss to find every other failure.

A second miss of the same run was the core reset's recovery bound. Its
budget of 500 ps counts from the registers' mean arrival, which
``set_max_delay -ignore_clock_latency`` leaves in the input delay, so the
bound of one period was missed by 257 ps with no logic on the path. The
bound is now two periods.

Fix
---

The context table now registers the beat's lookup (context, fragment and
acceptance) and writes it into the context one cycle later. Each gate opens
on an OR of four registers: its bit of the registered beat, of a one-hot
grant from the arbiter, of a one-hot release from the merge unit, and of a
registered copy of the reset. Two forwarding paths keep the behaviour at the
ports: the owed test counts the registered beat, and a lookup that hits the
same context and fragment in the next cycle compares against the ingress
unit's registered beat index plus one. The bench figures are unchanged
(32.00, 27.12, 26.37, 9 cycles), coverage is 100% of lines and branches at
both levels, and the mutant scores stay at 26 of 30 and 17 of 20. A
side-by-side simulation of the old and new tops under random traffic,
resets and APB accesses (24 runs of 300,000 cycles, scratch, not committed)
found no difference at any output.

The flow was run through the clock tree on the new RTL in a separate build
folder, with the engine's views of the routed engine:

.. list-table::
   :header-rows: 1

   * - after ``cts``, SS
     - before
     - after
   * - worst context gate enable
     - -178 ps
     - +202 ps
   * - setup WNS / TNS (flow summary)
     - -177.7 / -78,113 ps
     - -14.7 / -29.0 ps
   * - setup at placement (ideal clocks)
     - -64.6 ps, 3 endpoints
     - -39.6 ps, 1 endpoint

The same stage in the project's own build (``make LEVEL=pequin_ece cts`` at
commit 05ba5b8, eight threads) ended at -64.1 ps, TNS -1,605 ps, with hold
+4.3 ps at FF and 1,603 hold buffers (1.9% of cell area). Its worst path is
engine 3's ``scan_out[1]`` to the top's ``scan_out[6]`` on the west edge,
about 300 um away; the worst register path, -15.9 ps, runs from the
ingress unit's head tag into the staging data. The two builds differ in the
engine views they read and in the order of repairs, so their figures are
not the same. Neither has been routed (run record top-global-route).
