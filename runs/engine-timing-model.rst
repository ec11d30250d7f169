Engine timing model before the clock tree
=========================================

The top read the engine's placed timing model and reported outputs of the
engine arriving before the clock edge:

::

   0.0    0.0 ^ g_engine[0].u_engine/clk (gf_engine)
   -614.3 -614.3 v g_engine[0].u_engine/drain_data[43] (gf_engine)

The arc in the model is right (clock to ``drain_data[43]`` 157 to 168 ps), but
the model's ``clk`` pin carried a ``max_clock_tree_path`` of 780 ps. Before
the tree is built each clock gate drives one unbuffered net of up to 256
flops (``drain_gate`` has 256 loads and 1.6 ns of slew), and
``write_timing_model`` takes that delay as clock insertion even with ideal
clocks. The top, whose clocks are ideal too, then moved every engine output
earlier by the insertion, so the drain gather and ``word_hold`` paths looked
770 ps better than they are.

The abstract step now assigns zero delay to the clock gates and to their
output nets in its own session, before it writes the model. The database is
not changed. The model's clock tree paths are then 0, and the engine's
outputs arrive at the top at clock to output plus the wire. The later
abstract from the routed engine, with its tree built, does not need this.

.. list-table::
   :header-rows: 1

   * - model
     - max_clock_tree_path (ps)
     - drain_data[43] at the top pin (ps)
   * - before
     - 779.6
     - -614.3
   * - after
     - 0.0
     - 157 to 168
