Scan enable left unbuffered
===========================

A trial global route of the placed top reported:

::

   [WARNING GRT-0281] Net clk has a large fanout of 6398 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 7512 terminals.

The clock is expected to be one net before the tree. ``scan_en`` is not: the
functional-mode SDC holds it at 0 by case analysis, so the net has no slew,
and ``repair_design`` never buffered its 7,512 loads (every scan flop, the
clock gates and the engines' pins). Shift mode would then start with a net
far over the 120 ps slew limit. The trial route itself was stopped after
25 minutes, so it gave no congestion figures.

The first fix lifted the case analysis in the flow. That timed ``scan_en``
against the 0.943 ns functional cycle with its 500 ps port budget, into
every SE pin, and the top fell to -169 ps (-72 ps after setup repair, 4,060
violating endpoints). Those paths are static in functional mode.

The flow now lifts the case analysis and cuts the setup paths from
``scan_en`` in its own optimizing stages (``release_scan_enable``), after
the checks that read the SDC as sign-off does. The net gets its slews and
its buffer tree, the functional paths are timed as before, and the hold
paths from ``scan_en`` stay timed, so that hold repair covers its arrival
at every SE pin and clock-gate test enable. Sign-off's shift mode leaves
``scan_en`` free (no case analysis), so it times ``scan_en`` from its pin
to those pins at the 10 ns test clock with its 4 ns budget, setup and
hold, at SS and FF; the functional mode holds it at 0. The engine's timing
model is written with the case analysis lifted, so that it keeps the arcs
of ``scan_en`` for the top.

The table below is the trial that chose this, when the flow still cut the
hold paths from ``scan_en`` too and sign-off's shift mode held it at 1.

.. list-table::
   :header-rows: 1

   * - flow
     - top setup WNS (ps)
     - violating endpoints
     - ``scan_en`` buffered
   * - case analysis, as the SDC
     - +9.1
     - 0
     - no
   * - case analysis lifted, paths timed
     - -72.4
     - 4,060
     - yes
   * - case analysis lifted, paths cut
     - +9.8
     - 0
     - yes (6 buffers on the port net)
