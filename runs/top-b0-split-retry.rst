Top B0 split: the retry's 236 markers belong to the aborted attempt
===================================================================

The split stage of the top's B0 ECO places buffers on the nets that stay
over the slew limit and routes the touched nets again. In the release run
of 09a31fa (release 1.1) it placed 29 buffers and routed 59 signal nets
again. The detailed route stopped in its 0th iteration on a pin without
access (DRT-1231, ``u_merge_unit.buffer_data[2008]_reg/SE`` on net26624),
and the stage destroyed that net's wires and ran the router again in the
same session, as the retry in ``flow/eco_nets.tcl`` does. The retry
reported 236 markers at the end of its 3rd iteration and at every
iteration after it, up to the 64th. Sign-off's routing check and LVS of the
final database found no violation. We read copies of the stage's reports
and databases to find out which of the two is right.

::

   b0_split_drc.rpt: 236 markers
        74  Short on M2
        52  Short on M4
        36  Short on M6
        13  Short on M5
        12  Lef58EolKeepOut on M2

   violation type: Short
           srcs: net:net19514 net:net19475
           bbox = (7.9710, 9.2160) - (8.0170, 9.2340) on Layer M2
   violation type: Short
           srcs: net:net19514 net:net19475
           bbox = (11.9330, 9.2160) - (11.9790, 9.2340) on Layer M2

Cause
-----

The markers are not in the layout. We found the following:

- The final report and the reports of iterations 5 to 60 are byte for byte
  the same. ``split.odb`` holds the same 236 markers in its marker
  categories (``DRC`` and ``DRC - iter 5`` to ``DRC - iter 60``). In
  ``routed.odb`` the ECO stage's route went 62, 7, 1, 1, 1, 1 and 0.
- Every one of the 236 markers names a net that the split routed again
  (one of the 29 split nets, one of their ``split_net`` halves, or
  net26624). We drew each named net's paths, vias, patches and pin shapes
  from ``split.odb`` and laid them on the marker's box and layer. At no
  marker do all the named nets have metal. At 224 markers one of the two
  named nets has metal there and the other has none. At the other 12 the
  signal net has none (six cut markers name one net only, four also name a
  supply net and two an engine instance).
- 210 of the 236 markers touch an edge of the router's worker boxes, which
  are 7 GCells of 0.57 um (3.99 um) on a side. This is where an unfinished
  0th iteration leaves shorts, because one worker has routed a net and its
  neighbour has not yet routed it.
- The router's own checker (``drt::check_drc`` over the whole die, in a
  fresh session) finds the same 245 markers in ``routed.odb``, ``split.odb``
  and ``6_final.odb``, and none of them equals any of the 236. The split
  therefore added nothing that the checker sees. The 245 are present in
  the layout from before the split. Sign-off's routing check, which reads
  the wires anew and compares three tile sizes, reports none of them in
  the final database.

The router keeps its design in memory from one ``detailed_route`` call to
the next in a session. The first call stopped at 70% of its 0th iteration
with 236 markers from the workers that had finished. The second call
updated that design instead of reading it again. Its 0th iteration started
at 236 markers, rose to 767 and came back to exactly 236 in its 3rd
iteration. Iterations 4 to 64 took no time, so no worker touched the old
markers again. Every later report repeats them, and so do the database's
marker categories. The swap and finish stages copy those categories into
``6_final.odb``, so the hand-off database shows 236 stale markers in the
GUI's DRC viewer. The wires are clean.

The fault is in the router, which keeps an aborted run's markers and never
checks them again. The stage's retry only triggers it. The flow is not
changed, and the item stays listed under the README's known weaknesses
with a ``tool:`` reason.

.. list-table::
   :header-rows: 1

   * - database
     - router's report of the stage
     - markers with metal of all their nets in the database
     - ``drt::check_drc``, whole die
     - sign-off routing check
   * - ``routed.odb`` (ECO stage, before the split)
     - 0
     - not applicable
     - 245
     - not run
   * - ``split.odb`` (after the retry)
     - 236
     - 0 of 236
     - 245, the same set
     - not run
   * - ``6_final.odb`` (after swaps and fill)
     - 236 carried in the marker categories
     - 0 of 236
     - 245, the same set
     - 0

Not checked
-----------

- The wires of the aborted attempt were never written, so the 236 markers
  cannot be laid on them. The match rests on the nets that the markers
  name and on the worker grid.
- The supply straps and the engines' pins were not drawn. The six markers
  that name them are judged by their signal net alone.
- The 245 markers of the stand-alone checker were not read one by one.
- The split stage was not run again. Rebuilding the router's design before
  the retry (``pin_access`` builds it anew) might clear the old markers. It
  was not tried, because a test needs DRT-1231 to occur again.
- The A0 post-route ECO uses the same retry. Its reports after a DRT-1231
  (four in the release run of 2c4bcd5) were not read again.
- The scripts that drew the nets and compared the marker sets are
  diagnostics and are not committed.
