Clean build with the engine's B0 margins
========================================

We ran ``make signoff`` of 9e45888 (the build of d3d63f6 with the engine's
B0 repair and split at no margin, and the new frozen list) from a fresh
clone with an empty build folder, from 22:25, at four threads for the
engine and eight for the top.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - failed or open
     - setup at SS, hold at FF (ps)
     - worst slew (ps)
   * - ``gf_engine``
     - SIGNOFF OPEN (24 passed)
     - coverage and mutants (listed: two runs of the locked engine bench)
     - +9.1, +9.7
     - 109.8
   * - ``gf_engine_b0``
     - SIGNOFF PASS (27 passed)
     - none
     - +5.5, +4.3
     - 87.3
   * - ``pequin_ece``
     - SIGNOFF FAIL (26 passed)
     - slack (one endpoint, -2.3 ps); levels open (the engine's A0)
     - -2.3, +9.3
     - 119.4
   * - ``pequin_ece_b0``
     - SIGNOFF PASS (29 passed)
     - none
     - +5.0, +3.9
     - 85.9

Engine
------

The engine's A0 stages gave the same databases as the build of d3d63f6,
byte for byte, and the same sign-off figures. Its B0 ECO and sign-off
repeated trial D of run record engine-b0-pin-edge exactly: 69 slew buffers
and one hold buffer, 11 cells resized, 5 moved, 140 nets rerouted, the
ECO's route clean at its 7th iteration, one split buffer and 61 Vt swaps.
Sign-off passed every check, frozen and routing among them. Port skew is
17.5 ps, clock slew 26.0 ps at TT, IR drop 0.58%, power 34.0 mW.

``signoff run signoff/gf_engine_b0.toml --release``, from the commit that
records this build's engine rows in ``runs/signoff.csv`` (8f023d3, the
same rows as c6de64d), gave SIGNOFF PASS with 29 checks, record and lock
among them.

Top A0
------

The top's stages up to placement gave the same databases as the build of
d3d63f6. After the clock tree stage one cell, ``_31826_``, stood mirrored
the other way, and every later stage differed. The post-route ECO took
setup from +9.6 to -2.1 ps in the flow's report, and sign-off failed on
one endpoint (run record post-route-setup-swaps):

::

   fail setup/func/SS: -0.002259 ns (at least 0), desc_valid to port_push_data[58]_reg/D;
        1 of 16824 endpoints miss, by 0.002259 ns in all

Every other check of its own passed: hold +9.3 ps, worst slew 119.4 ps,
port skew 30.6, 33.8 and 36.3 ps, clock slew 24.0 ps, IR drop 1.23%,
167.7 mW, DRC, LVS and routing clean, interleaved goal 32.0. The ECO's
detailed route reported 373 markers for 60 iterations after a retry on
DRT-1231 (the router keeps the aborted attempt's markers, run record
top-b0-split-retry), and sign-off's routing check and DRC found none.

Top B0
------

The top's B0 ECO, on this build's A0 top and the engine's new B0 views,
added 1,487 slew buffers and 38 hold buffers and resized 186 cells. Its
detailed route aborted once on DRT-1231, rerouted that net and reported
1,059 markers for 55 iterations, which are again the aborted attempt's.
The split put 21 buffers on 26 nets and routed clean at its 4th
iteration. Sign-off passed every check: setup +5.0 ps, hold +3.9 ps at FF,
worst slew 85.9 ps, port skew 35.5, 38.0 and 40.2 ps, clock slew 24.1 ps,
IR drop 1.23%, 167.9 mW, DRC, LVS and routing clean, 162 of 37,352
instances moved. ``signoff run signoff/pequin_ece_b0.toml --release``
from c6de64d, which records all four runs' figures, gave SIGNOFF PASS
with 31 checks, record and lock among them. A trial of the same stages on the top of the build of
d3d63f6 with this engine's B0 views, run beside this build, gave setup
+6.5 ps and hold +3.8 ps.

Own checks
----------

Passed: the scan shift of both levels, the SLVT share and hold-buffer
area of the block and of each B0 revision, the summed IR drop (1.81% VDD,
1.77% VSS), the moved instances of both B0 ECOs (5 of 11,286 and 162 of
37,352) and the hand-off SDC checks. Every check refused its bad input but
the reset simulation, which could not run on its case either ("expected a
miss, got exit 2"). Failed:

::

   FAIL flat_timing: negative flat slack: setup func SS -1.5 ps; 4 sessions (func,shift at SS,FF)
   FAIL utilization: 50.75% of the top's core at synthesis against the starting 52% (listed)
   ERROR reset_sim: cannot run: iverilog: rtl/gf_engine.sv:368: error: A reference to a net or
         variable (`accumulate_lane['sd1]') is not allowed in a constant expression.

Flat timing reads the top's A0 miss. The reset simulation had failed the
same way in the build of d3d63f6, where the run record did not list it:
Icarus 13 does not elaborate the held-word index of the engine. With that
line written as a two-way select of the same function, or with the index
taken outside the bank loop, the simulation passes (all 8 control outputs
known over 230 cycles). Either form changes the synthesized netlist (the
same 8,457 cells, another mix of sizes), and with the first the engine
placed at 0.782 at stitch, over the floorplan check's ceiling of 0.78, in
CI. The RTL stays as built, and the check is listed.

What was not done
-----------------

The swap stage that mends the top's A0 setup was run only on a copy of
this build's top, with a sign-off of some groups (``--only``). The
mirroring of the tree stage was not made to repeat. No ``--release`` run
was made where an item is open or failed (``gf_engine``, ``pequin_ece``).
