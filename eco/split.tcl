source flow/load.tcl
source flow/corners.tcl
source flow/eco_nets.tcl
source flow/split_nets.tcl
source eco/timing.tcl
load_corners routed
set_dont_use $dont_use_cells

set reports $out_dir/reports
set block [ord::get_db_block]
source flow/routing_layers.tcl
set_global_routing_layers

# STARTING POINT
# The routed layout of the ECO stage with its extraction.
read_extraction routed
set start_pins [pins_by_net]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# NETS SPLIT ON THEIR ROUTES
# In the engine a net between the two logic columns goes round the middle
# pair of banks, or climbs to M6 over them in the strips beside their pin
# edges, and is three to five times as long as the placement estimate that
# repair_design judged. At the top the nets that the ECO stage created
# were judged on that estimate as well (run record top-b0-eco). Each signal
# net with a pin still over the limit less the margin is split on its
# routed wire (flow/split_nets.tcl).
set split_margin $b0_split_margin
set split_span 60.0
set split_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set split_nets [nets_over_slew $split_margin]

set split_buffers [split_on_routes $split_nets $split_cell $split_span $reports/b0_split.txt]
puts "split: [dict size $split_buffers] buffers on [dict size $split_nets] nets over the limit less $split_margin%"

# A layout with no net to split goes on as routed.
set rerouted {}
set rerouted_clock {}
set access_nets {}
if {[dict size $split_buffers]} {
  set access_nets [route_split $start_cells $start_pins b0_split]
  set rerouted_clock [dict keys [dict filter $rerouted value CLOCK]]
  puts "split: routed again [expr {[dict size $rerouted] - [llength $rerouted_clock]}] signal nets, [llength $rerouted_clock] clock nets"

  # Extraction drops the router's patches from the wires, so the database
  # is written first.
  write_db $out_dir/split.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/split.spef
  read_extraction split
} else {
  write_db $out_dir/split.odb
  file copy -force $out_dir/routed.spef $out_dir/split.spef
}
write_timing_reports split

# VT SWAPS ON THE EXTRACTION
# Pins a little over the limit remain where a detailed route differs from
# its guides. Their drivers take a faster threshold, which leaves the wires
# and so the extraction valid. The swaps are made in the next stage on the
# database written above, since this session's wires have lost their
# patches.
set swap_margin 3
set swapped [swap_drivers $swap_margin]

# The route's detours and the slew swaps move setup slack from the
# estimate that the ECO stage repaired on: the input egr_tready reached
# the merge unit's output gate 5.8 ps late on the top's routed extraction
# in trial b0gr. The cells of the paths under the margin (ps) take a
# faster threshold as well.
set setup_swap_margin 2
set setup_swapped [swap_setup_paths $setup_swap_margin]
set file [open $out_dir/swaps.txt w]
dict for {name master} [dict merge $swapped $setup_swapped] {
  puts $file "$name $master"
}
close $file

set file [open $reports/b0_split.txt a]
puts $file ""
puts $file "split_buffer [dict size $split_buffers]"
puts $file "rerouted_signal [expr {[dict size $rerouted] - [llength $rerouted_clock]}]"
puts $file "rerouted_clock [llength $rerouted_clock]"
puts $file "rerouted_for_access [llength $access_nets]"
puts $file "vt_swap [dict size $swapped]"
puts $file "setup_vt_swap [dict size $setup_swapped]"
dict for {name master} $split_buffers {
  puts $file "split_buffer $name $master"
}
dict for {name master} $swapped {
  puts $file "vt_swap $name $master"
}
dict for {name master} $setup_swapped {
  puts $file "setup_vt_swap $name $master"
}
close $file

write_timing_reports after
report_wns
report_tns
