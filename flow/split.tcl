source flow/load.tcl
source flow/corners.tcl
source flow/eco_nets.tcl
source flow/split_nets.tcl
load_corners eco
set_dont_use $dont_use_cells

set reports $out_dir/reports
set block [ord::get_db_block]
source flow/routing_layers.tcl
set_global_routing_layers

# STARTING POINT
# The post-route ECO's layout with the extraction of the eco_extract stage.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/eco.spef
}
set ::clock_tree_built 1
read_session_constraints
set start_pins [pins_by_net]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# NETS SPLIT ON THEIR ROUTES
# The ECO's repair places buffers in the crowded channels, and the
# incremental global route can send a touched net round an engine through
# the next channel. At the top, net18013 ran 27 um between its pins and took
# a route through the north channel, 281 ps at its load (run record
# post-route-eco-split). Once any pin is over the limit, every signal net
# with a pin over the limit less the margin is split on its routed wire.
set split_margin 5
set split_span 60.0
set split_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set slew_violations [sta::max_slew_violation_count]
set split_nets {}
if {$slew_violations} {
  set split_nets [nets_over_slew $split_margin]
}
set split_buffers [split_on_routes $split_nets $split_cell $split_span $reports/split.txt]
puts "split: $slew_violations pins over the limit, [dict size $split_buffers] buffers on [dict size $split_nets] nets over the limit less $split_margin%"

# A layout with no pin over the limit goes on as the ECO wrote it.
set rerouted {}
set access_nets {}
if {[dict size $split_buffers]} {
  set access_nets [route_split $start_cells $start_pins split]
  write_db $out_dir/split.odb
} else {
  file copy -force $out_dir/eco.odb $out_dir/split.odb
}

set rerouted_clock [llength [dict keys [dict filter $rerouted value CLOCK]]]
set summary [open $reports/split_summary.txt w]
puts $summary "slew_violations_before $slew_violations"
puts $summary "split_nets [dict size $split_nets]"
puts $summary "split_buffer [dict size $split_buffers]"
puts $summary "rerouted_signal [expr {[dict size $rerouted] - $rerouted_clock}]"
puts $summary "rerouted_clock $rerouted_clock"
puts $summary "rerouted_for_access [llength $access_nets]"
close $summary
