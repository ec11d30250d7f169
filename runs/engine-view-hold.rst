Engine timing view against flat timing at B0
============================================

The flat timing check of the B0 revision missed hold by 0.1 ps at FF on one
path, from engine 1's ``drain_data[134]`` register to the top's
``u_merge_unit.gather_west[134]`` register, which the top's B0 sign-off read
at +18.1 ps through the engine's timing view (build of 6a3758a, first pass).
This record finds the gap. Every figure below was read on the databases and
extractions of that build's second pass (d3affb7; the engine's B0 layout
byte for byte the same as the first pass), in OpenSTA sessions of their own,
at FF, in functional mode.

The launch, read three ways
---------------------------

From the engine's ``clk`` pin to its ``drain_data[134]`` pin, falling:

.. list-table::
   :header-rows: 1

   * - reading
     - delay (ps)
     - note
   * - top B0, hierarchical (the engine's fast view, derated 0.95)
     - 189.0
     - the view's table gives 198.6 ps at 1.44 fF
   * - flat (both netlists and their SPEF, derated 0.95)
     - 170.4
     - to the output buffer's pin, 1.7 fF on it
   * - the engine alone, no derate, the constraints' 10 fF on the port
     - min 188.1, max 197.0
     - output buffer 24.6 to 25.0 ps into 10.4 fF
   * - the engine alone, no derate, no port load
     - min 174.2, max 183.4
     -

Two things put the view's arc 18 ps late:

- The constraints' ``set_load 10 [all_outputs]`` stays in the arrival
  that ``write_timing_model`` takes for a clock-to-output arc, and the
  arc's table over the load then adds the load that the level above puts
  on the pin. The view was 198.6 ps at 1.44 fF; read again in a session
  without the port load it is 184.7 ps. Setting the load to 0 in the
  view's session before ``write_timing_model`` changed nothing: the load
  has to be absent from the constraints that the session reads.
- The arc carries the block's latest arrival at the pin (OpenSTA's
  ``write_timing_model`` keeps one arrival for each arc, the maximum), and
  the top reads its early paths through it as well. Without derates the
  engine's earliest arrival at an output is 0.939 to 0.95 of its latest
  (260 outputs timed; ``scan_out[1]`` 201.6 against 214.7 ps is the
  lowest, ``drain_data[134]`` 174.2 against 183.4), from the cells'
  capacitance ranges and the clock gates' rise and fall.

Change
------

Both levels' constraints now set the output load, like the input driver,
only outside the view's session (``::timing_model_view``), and the top's
constraints derate the engine's arcs early by 0.95 x 0.939 = 0.89 in place
of 0.95. In the session above, with the view written without the load and
the top's new constraints, the hierarchical hold slack of this path is
-6.7 ps, against -0.1 ps flat (same layout): the view has no input slew on
its clock pin, where the top's tree gives 14 ps, and the engine's first
clock buffer is about 5 ps slower flat. The hierarchical reading is then
the more pessimistic, so the top's hold repair covers these paths.

The layouts built from these constraints are in the run table.

Flat timing's boundary nets
---------------------------

In the flat session the net from the engine's output buffer to the top's
gate carries the top's extraction only (1.7 fF at the buffer). The engine's
own extraction of the same net, from the buffer to the engine's pin
(0.43 fF), is not added. Of the engine's 379 port nets the largest signal
net is 2.4 fF (``word_data[50]``), the median 0.68 fF, and ``clk`` 4.2 fF.
Flat timing therefore reads each path across the engine's edge with up to
2.4 fF less on it than the layout has. This is listed as a weakness of the
check; it was not measured in delay beyond this path.
