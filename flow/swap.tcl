source flow/load.tcl
source flow/corners.tcl
source flow/vt_swap.tcl
source flow/split_nets.tcl
source eco/timing.tcl
load_corners split
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/split.spef
}
set ::clock_tree_built 1
read_session_constraints
set reports $out_dir/reports

# SLEW SWAPS
# The split judges its nets on its own estimate, and a buffer can leave the
# segment ahead of it a little over the limit on the extraction. Drivers of
# nets over the limit less the margin (percent) take a faster threshold, as
# in the B0 ECO's split stage (eco/timing.tcl).
set slew_swap_margin 3
set slew_before [sta::max_slew_violation_count]
set slew_swapped [swap_drivers $slew_swap_margin]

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
puts $summary "slew_violations_before $slew_before"
puts $summary "slew_violations_after [sta::max_slew_violation_count]"
puts $summary "vt_swap [dict size $swapped]"
dict for {name master} $swapped {
  puts $summary "vt_swap $name $master"
}
puts $summary "slew_swap [dict size $slew_swapped]"
dict for {name master} $slew_swapped {
  puts $summary "slew_swap $name $master"
}
close $summary
