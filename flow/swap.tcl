source flow/load.tcl
source flow/corners.tcl
source flow/vt_swap.tcl
load_corners split
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/split.spef
}
set ::clock_tree_built 1
read_session_constraints
set reports $out_dir/reports

# SETUP SWAPS
# The ECO's reroute and the split move setup slack after the last repair,
# which judged the routed wires before they changed. The top of the clean
# build of 9e45888 ended 2.3 ps short on one input path. The cells of the
# paths within the margin (ps) of missing take a faster threshold, which
# keeps footprints and wires, so the extraction stays valid. Hold buffers
# are kept as they are, for the fast corner's sake.
set setup_swap_margin 2
set before [sta::worst_slack -max -corner $slow_corner]
set swapped [swap_setup_paths $setup_swap_margin hold*]
write_db $out_dir/swap.odb

set summary [open $reports/swap_summary.txt w]
puts $summary "setup_wns_before_ps [format %.1f $before]"
puts $summary "setup_wns_after_ps [format %.1f [sta::worst_slack -max -corner $slow_corner]]"
puts $summary "hold_wns_FF_ps [format %.1f [sta::worst_slack -min -corner $fast_corner]]"
puts $summary "vt_swap [dict size $swapped]"
dict for {name master} $swapped {
  puts $summary "vt_swap $name $master"
}
close $summary
