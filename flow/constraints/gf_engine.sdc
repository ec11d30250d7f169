set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set period [dict get {func 943 shift 10000} $mode]

# CLOCKS
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# MODE
# In shift mode, the test mode at the tester's clock, scan_en stays free, so
# that the mode times the shift cycles (scan_en at 1) and the capture cycles
# (at 0), and scan_en itself from its pin to the SE pin of every scan flop
# and the test enable of every clock gate.
if {$mode ne "shift"} {
  # Functional mode: scan_en is held low by the top.
  set_case_analysis 0 [get_ports scan_en]
}

# ELECTRICAL
set_max_transition 120 [current_design]

# The block's timing view is written without a port driver or an output
# load. The model would count the driver into every arc. It would also
# count the output load into every clock-to-output arc, beside its own
# table over the load that the level above puts on the pin: with the 10 fF
# the engine's fast view took 198.6 ps from clk to drain_data[134] at
# 1.44 fF, and 184.7 without.
if {![info exists ::timing_model_view]} {
  set_load 10 [all_outputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks have only a typical view, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set word_link [get_ports {word_context word_beat[*] word_lane[*] word_data[*] word_coef[*]}]
set word_valid [get_ports word_valid]
set hub_inputs [get_ports {rst_n drain_req_* drain_release_*}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set engine_outputs [get_ports {word_hold drain_valid drain_data[*]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4000 [concat $word_link $word_valid $hub_inputs $scan_inputs]
  set_output_delay {*}$core -max 4000 [concat $engine_outputs [get_ports scan_out[*]]]
} else {
  set_input_delay {*}$core -max 700 $word_link

  # word_valid also enables the input register's clock gate, which is
  # clocked one gated subtree ahead of the registers, so it is given less.
  set_input_delay {*}$core -max 640 $word_valid
  set_input_delay {*}$core -max 350 [concat $hub_inputs $scan_inputs]
  set_output_delay {*}$core -max 450 $engine_outputs
  set_output_delay {*}$core -max 350 [get_ports scan_out[*]]
}
set_input_delay {*}$core -min 0 [concat $word_link $word_valid $hub_inputs $scan_inputs]
set_output_delay {*}$core -min 0 [concat $engine_outputs [get_ports scan_out[*]]]
