Top A0: setup lost after the post-route ECO
===========================================

In the clean build of 9e45888 the top's A0 sign-off failed on one setup
endpoint at SS, by 2.3 ps. Every other check that had finished passed.

::

   fail setup/func/SS: -0.002259 ns (at least 0), desc_valid to port_push_data[58]_reg/D;
        1 of 16824 endpoints miss, by 0.002259 ns in all

Cause
-----

The top's inputs up to placement were the same as in the build of
d3d63f6, and so were the databases, byte for byte. After the clock tree
stage one cell differed, ``_31826_`` (AO21x1), mirrored (MY) in the build
of d3d63f6 and not (R0) in this one, with the same place. The tree stage
ends with ``optimize_mirroring``, which took the two ways on the same
input. From there on the two builds differed, and this one came to the
post-route ECO with +9.6 ps, where that build had +11.3 ps.

The ECO repaired hold and slew, and rerouted 1,140 nets. Its setup repair
had judged the layout before that reroute, and the path from the input
``desc_valid`` through three hold buffers to ``port_push_data[58]_reg``
then lost 11.7 ps, to -2.1 ps in the flow's final report. The split stage
found no pin over the slew limit and changed nothing. Nothing after the
ECO looked at setup again.

Fix
---

Two new A0 stages run between split and finish:

- ``split_extract`` extracts the split layout (flow/extract.tcl), as the
  two extraction stages before it do.
- ``swap`` (flow/swap.tcl) times that extraction and gives the cells of
  every setup path within 2 ps of missing a faster threshold, a round at a
  time, as the B0 stepping's swap stage does. A swap keeps footprint and
  pins, so the wires and the extraction stay valid. Hold buffers are left
  as they are, and the clock nets too.

The swap procedures moved from eco/timing.tcl to flow/vt_swap.tcl, which
both stepping's scripts read, with an optional pattern of cells to leave.

Result
------

On a copy of this build's top, from its split database:

.. list-table::
   :header-rows: 1

   * - top A0
     - clean build of 9e45888
     - with the swap stage
   * - flow's final setup at SS (ps)
     - -2.1
     - +18.9
   * - cells swapped
     - 0
     - 13 (3 paths, one round)
   * - flow's final hold at FF (ps)
     - +9.3
     - +9.3
   * - sign-off slack
     - FAIL, -2.3 ps
     - PASS, +18.7 ps setup, +9.3 ps hold
   * - sign-off electrical, corners, parasitics, routing, clocks
     - PASS
     - PASS (worst slew 119.4 ps, port skew 36.3 ps)

The trial's sign-off ran only those groups (``--only``). The engine's A0
setup slack is +9.1 ps, so the stage swaps nothing there. The B0 stepping
keeps its own swap stage. The change was not run in a clean build in this session, and the
tree stage's mirroring still differs between builds of the same inputs.
