Top placement: setup repair after detailed placement
=====================================================

The first placements of ``pequin_ece`` ran global placement (timing-driven),
``repair_design`` and detailed placement only. Both missed setup at the slow
corner, on the same family of paths:

::

   [INFO RSZ-0094] Found 1303 endpoints with setup violations.
          0* | ... |  -53.152 |   -13163.9 |   -28635.5 |   1303 | context_next_beat\[154\]_reg/D

Every failing path starts at the read pointer of the ingress port buffer
(``u_ingress_unit``, a one-bit register that synthesis leaves unnamed, shown
as ``_48684_``), which selects the buffered beat's stripe tag. The tag is
compared with the eight contexts, and the match updates a next-beat count
or an owed count in ``context_table``. With 17 loads on the pointer and two
buffered fanout stages after it, the lookup takes the whole cycle. This is
the lookup stage of the ingress pipeline, cycle 1.

The fix was a light ``repair_timing -setup`` with a 10 ps margin after
``repair_design``. On the current RTL it resized 98 cells, 85 of them by threshold
(mostly to SLVT), and the SLVT share stays at 0.3% of the top's cells.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - violating endpoints
   * - first placement, no setup repair
     - -45.9
     - -25,118
     - 1,142
   * - same, with ``repair_timing -setup``
     - +4.6
     - 0
     - 0
   * - current RTL, before the setup repair
     - -55.6
     - -39,637
     - 2,340
   * - current RTL, after it
     - +9.8
     - 0
     - 0

On the current RTL the worst path after repair starts at
``u_ingress_unit.head_tag[6]_reg`` and ends at
``u_ingress_unit.stage_data[1][589]_reg``: the tag compare, the staging entry
select and a fanout of a few hundred staging bits, all in the lookup stage
of ``ingress_unit``.

The figures are at placement with ideal clocks, 28 ps uncertainty and 5% OCV
(10% on the queue and coefficient memories). They rest on the engine's
placed timing model and on typical-only memory views, so they are estimates.
The path has little margin left before the clock tree, and the RTL owners
may want to register the tag match or cut the pointer's fanout.
