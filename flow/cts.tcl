source flow/load.tcl
source flow/corners.tcl

load_corners place
set_dont_use $dont_use_cells

# CLOCK TREE
# BUFx8 and BUFx12 hold the 120 ps slew limit at SS over the engine's span.
# The tree is built with the banks off the clock, because the builder would
# give them a macro tree of their own. They are hung on it afterwards.
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R}
foreach bank [get_cells -filter "ref_name == fakeregfile_128x64"] {
  foreach pin {rclk wclk} {
    [[sta::sta_to_db_inst $bank] findITerm $pin] disconnect
  }
}

# Dummy loads are left out, because the builder stops on them with CTS-0118
# (no physical master for its LVT inverter).
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load

# BANK CLOCKS
# Each bank gets a buffer of its own, fed from the ungated tree where the
# clock arrives ahead of the registers by bank_lead, so the banks are clocked
# early against the flops that drive them and their 50 ps hold is mostly met
# by skew. Nets behind a clock gate are left out, because the banks run on the
# free clock. The tap is chosen twice, first with a guess of the buffer's
# delay and then with the delay measured on each bank.
set bank_lead 50e-12
set bank_buffer_guess 40e-12
set bank_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]

proc clock_arrival {pin} {
  global slow_corner
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk $slow_corner]} {
    return {}
  }
  return [dict get $arrivals core_clk $slow_corner]
}

proc clock_taps {} {
  set gated_nets {}
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    lappend gated_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
  }
  set taps {}
  foreach buffer [get_cells -filter "ref_name =~ BUFx*"] {
    if {[string match bank_clock_buffer_* [get_full_name $buffer]]} continue
    set output [lindex [get_pins [get_full_name $buffer]/Y] 0]
    set net [get_full_name [get_nets -of_objects $output]]
    set behind_gate 0
    foreach gated $gated_nets {
      if {[string match *$gated $net]} {
        set behind_gate 1
      }
    }
    set arrival [clock_arrival $output]
    if {$behind_gate || $arrival eq ""} continue
    set box [[sta::sta_to_db_inst $buffer] getBBox]
    lappend taps [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $taps
}

# One picosecond counts as much as one micron of feed.
proc best_tap {taps target x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) * 1e12 + $distance}]
    if {$cost < $best_cost} {
      set best [list $net $arrival]
      set best_cost $cost
    }
  }
  return $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_sum 0.0
set leaf_count 0
dict for {pin corners} [dict get [::clock_arrival::latencies $macro_names] core_clk] {
  set leaf_sum [expr {$leaf_sum + [dict get $corners $slow_corner]}]
  incr leaf_count
}
set leaf_mean [expr {$leaf_sum / $leaf_count}]
set taps [clock_taps]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
set index 0
foreach bank [get_cells -filter "ref_name == fakeregfile_128x64"] {
  set macro [sta::sta_to_db_inst $bank]
  set read_box [[$macro findITerm rclk] getBBox]
  set write_box [[$macro findITerm wclk] getBBox]
  set x [expr {([$read_box xMin] + [$write_box xMax]) / 2}]
  set y [expr {([$read_box yMin] + [$write_box yMax]) / 2}]
  lassign [best_tap $taps [expr {$leaf_mean - $bank_lead - $bank_buffer_guess}] $x $y] tap

  set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$index]
  set bank_net [odb::dbNet_create $block bank_clk_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $tap]
  [$buffer findITerm Y] connect $bank_net
  [$macro findITerm rclk] connect $bank_net
  [$macro findITerm wclk] connect $bank_net

  # Beside the pin edge, in the strip kept free for hold buffers.
  set macro_box [$macro getBBox]
  set side [expr {2 * $x < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * round(1.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  lappend banks [list $bank $buffer $x $y]
  incr index
}
detailed_placement

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $banks {
  lassign $entry bank buffer x y
  set name [get_full_name $bank]
  set delay [expr {[clock_arrival [get_pins $name/rclk]] - [clock_arrival [sta::find_pin [$buffer getName]/A]]}]
  set tap [best_tap $taps [expr {$leaf_mean - $bank_lead - $delay}] $x $y]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$block findNet [lindex $tap 0]]
  puts "bank $name clocked from [lindex $tap 0], tap at [format %.1f [expr {[lindex $tap 1] * 1e12}]] ps, buffer [format %.1f [expr {$delay * 1e12}]] ps, registers at [format %.1f [expr {$leaf_mean * 1e12}]] ps"
}

# REPAIR
# The port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before repair.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_session_constraints
repair_clock_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out_dir/reports
file delete $reports/cts_clock.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 -scenes $slow_corner > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 -scenes $slow_corner > $reports/cts_hold_$slow_corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 -scenes $fast_corner > $reports/cts_hold_$fast_corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
foreach corner [list $slow_corner $fast_corner] {
  report_clock_latency -scenes $corner -digits 1 >> $reports/cts_clock.txt
  report_clock_skew -setup -scenes $corner -digits 1 >> $reports/cts_clock.txt
  report_clock_skew -hold -scenes $corner -digits 1 >> $reports/cts_clock.txt
}

set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_buffers
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $reports/cts_summary.txt w]
write_stage_summary $summary
write_clock_summary $summary
puts $summary "hold_buffers $hold_buffers"
puts $summary "hold_buffer_area_um2 [format %.1f $hold_area]"
puts $summary "hold_buffer_area_pct [format %.1f [expr {100.0 * $hold_area / [cell_area]}]]"
close $summary
report_wns
report_tns

write_db $out_dir/cts.odb
