# LIBRARIES
# The standard cells come first, so the session takes their units (ps, fF).
# The kit's SIMPLE libraries carry timing groups on output pins, which
# OpenSTA ignores after a warning each.
suppress_msg 1212
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}

# NETLISTS
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pequin_ece

set engines [get_cells -filter "ref_name == gf_engine" *]
puts "ENGINES [llength $engines] [lsort [lmap engine $engines {get_full_name $engine}]]"

# PARASITICS
# Each level's extraction names its own divider, which is set for the read
# and put back afterwards, as the sign-off sessions do.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach engine $engines {
  read_parasitics $::env(FLAT_ENGINE_SPEF) -path [get_full_name $engine]
}
report_parasitic_annotation

# CONSTRAINTS
# The clock tree is built, so the port budgets count from the mean arrival
# at the registers, which here include the engines' own.
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  source $file
}

# The banks sit inside the engine, where its constraints give them twice the
# derate for their typical-only view. The top's constraints never see them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The mean is taken over every register of the flat design, the engines'
# included, so it can differ from the top's own sign-off, which counts only
# the top's registers.
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "REFERENCE $clock [format %.1f [mean_clock_arrival $clock]] $pin"
}

# FIGURES
puts "FIGURE setup_wns_ps [format %.1f [worst_slack -max]]"
puts "FIGURE setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts "FIGURE hold_wns_ps [format %.1f [worst_slack -min]]"
puts "FIGURE hold_tns_ps [format %.1f [total_negative_slack -min]]"

set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
foreach side {max min} {
  set path_end [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end ne ""} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts "WORST $side $start $end [format %.1f [get_property $path_end slack]]"
  }
}
puts "FLAT DONE"
