set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set core_period [dict get {func 943 shift 10000} $mode]
set apb_period [dict get {func 5000 shift 10000} $mode]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 5 [get_clocks {core_clk apb_clk}]

# MODE
if {$mode eq "shift"} {
  # Test mode at the tester's clock: scan_mode bypasses both reset
  # synchronizers. scan_en stays free, so that the mode times the shift
  # cycles (scan_en at 1) and the capture cycles (at 0), and scan_en itself
  # from its pin to the SE pin of every scan flop and the test enable of
  # every clock gate.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional mode: the test controller holds both scan controls low.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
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

# The queue and coefficient memories have only a typical view, so they take
# twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# The engine's timing view gives each clock-to-output arc the block's latest
# arrival at the pin, since write_timing_model keeps one arrival for each
# arc, and early paths read it too. The engine's earliest arrival at an
# output is down to 0.939 of its latest (scan_out[1] of the B0 engine at
# the fast corner, 201.6 against 214.7 ps; the drain outputs 0.945 to 0.95),
# so the early derate on its arcs is 0.95 x 0.939. Flat timing, which reads
# the engine's cells, has no such view.
if {[llength [get_lib_cells -quiet */gf_engine]]} {
  set_timing_derate -early 0.89 -cell_delay [get_lib_cells */gf_engine]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

set ingress_in [get_ports {ing_tvalid ing_tdata[*] ing_tuser[*]}]
set ingress_out [get_ports {ing_tready ing_credit_*}]
set egress_in [get_ports egr_tready]
set egress_out [get_ports {egr_tvalid egr_tdata[*] egr_tuser[*] egr_tlast}]
set job_in [get_ports {desc_valid desc_data[*] cpl_ready}]
set job_out [get_ports {desc_ready cpl_valid cpl_data[*]}]
set apb_in [get_ports {apb_presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# The stitch gives chain 8, the first of the top's own chains, to the APB
# domain's flops, so its scan ports are timed against apb_clk.
set apb_in [concat $apb_in [get_ports {scan_in[8]}]]
set apb_out [concat $apb_out [get_ports {scan_out[8]}]]
set other_in [get_ports {rst_n scan_en scan_mode}]
set other_out {}
for {set index 0} {$index < [llength [get_ports scan_in[*]]]} {incr index} {
  if {$index == 8} continue
  lappend other_in [get_ports scan_in\[$index\]]
  lappend other_out [get_ports scan_out\[$index\]]
}

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4000 [concat $ingress_in $egress_in $job_in $other_in]
  set_output_delay {*}$core -max 4000 [concat $ingress_out $egress_out $job_out $other_out]
  set_input_delay {*}$apb -max 4000 $apb_in
  set_output_delay {*}$apb -max 4000 $apb_out
  # scan_en also enables chain 8, so it is timed against apb_clk too, and
  # its hold at the APB domain's flops is checked (from core_clk it is a
  # crossing, whose hold is cut below).
  set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
} else {
  set_input_delay {*}$core -max 380 $ingress_in
  set_output_delay {*}$core -max 380 $ingress_out
  set_input_delay {*}$core -max 420 $egress_in
  set_output_delay {*}$core -max 420 $egress_out
  set_input_delay {*}$core -max 500 [concat $job_in $other_in]
  set_output_delay {*}$core -max 500 [concat $job_out $other_out]
  set_input_delay {*}$apb -max 2000 $apb_in
  set_output_delay {*}$apb -max 2000 $apb_out
}
set_input_delay {*}$core -min 0 [concat $ingress_in $egress_in $job_in $other_in]
set_output_delay {*}$core -min 0 [concat $ingress_out $egress_out $job_out $other_out]
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -min 0 $apb_out

# RESETS
# Both resets assert asynchronously at the clear pins of their synchronizer
# and are released through it, so removal at those pins is no real check.
# Recovery keeps a bound of one period of the reset's own clock beyond the
# port's budget. The budget counts from the registers' mean clock arrival,
# which -ignore_clock_latency leaves in, so the core reset's bound is two
# periods.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# CLOCK CROSSINGS
# The APB bridge crosses by toggle handshakes through two-flop synchronizers,
# and its request and read data are held until the toggle has been seen.
# Every crossing path is kept within one core period, so held data settles a
# full cycle before the synchronized toggle can sample it. Hold across the
# crossing is not a real check, because the data is not sampled in the cycle
# it changes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
