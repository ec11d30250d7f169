Reset simulation through Yosys's translation of the engine
==========================================================

The four-state reset simulation (Icarus) had not run since the held
lanes, in any build:

::

   ERROR reset_sim: cannot run: iverilog: rtl/gf_engine.sv:368: error: A reference to a net or variable (`accumulate_lane['sd1]') is not allowed in a constant expression.

Icarus 13 does not take the index into the packed held words by a signal
inside the generate loop. A two-way select of the same function had let
it run, but changed synthesis, and the engine then placed above the
floorplan check's ceiling (run record build-9e45888), so the RTL stays as
it is.

The check now has Yosys read the engine's two files (``read_slang``,
``proc``, ``bwmuxmap``, ``opt_clean``, no other optimization) and write
them back as Verilog, which Icarus elaborates. The clock gates and the
bank macros stay instances of the models that the rest of the simulation
uses, and every other file of the RTL is compiled as written. The bench,
the reset lengths from the interface specification and the judgment are
unchanged. Run on 80d30de with ``make check_reset_sim`` and on its bad
input (a one-cycle core reset):

::

   PASS reset_sim: all 8 control outputs known over 230 core cycles after both resets at their minimum length
   case reset_sim: missed as expected: FAIL reset_sim: control outputs unknown after reset: ing_tready, ing_credit_valid, egr_tvalid, egr_tlast, cpl_valid, desc_ready (of 8, over 215 cycles)

.. list-table::
   :header-rows: 1

   * - run
     - good input
     - bad input
   * - release run of 617f15e
     - ERROR (cannot run)
     - exit 2, not judged
   * - 80d30de
     - PASS, 0 of 8 control outputs unknown
     - FAIL as expected, 6 of 8 unknown

What this leaves out: the engine is simulated from Yosys's reading of its
source, not from the source itself, so an ``if`` or ``case`` on an unknown
value behaves as the translated select does, which passes the unknown on
where Icarus would take one branch. The check has not been run inside a
``make signoff`` yet; the release run of 617f15e used the earlier script.
