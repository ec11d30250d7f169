source flow/load.tcl
source flow/corners.tcl
load_corners cts
set_dont_use $dont_use_cells

# GLOBAL ROUTE
source flow/routing_layers.tcl
set_global_routing_layers

set reports $out_dir/reports
# The top's channels leave overflow that the router's extra iterations
# reduce only slowly (over a minute each), so the global route stops after
# 20 and leaves the rest to detailed routing.
tee -file $reports/global_route_usage.txt [list global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $reports/global_route_congestion.rpt -verbose]

# The reference register of the port budgets is picked again on the routed
# estimate, as sign-off picks it on the extracted layout.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_session_constraints
report_wns
report_tns

# EARLY SINKS ON THE ROUTED ESTIMATE
# The routed clock nets of the top came out slower than the placement
# estimate, by 120 to 350 ps at the registers, while the engines' short
# feeds did not, so the engines were clocked up to 470 ps ahead of the hub's
# registers (run record top-closure-b). A level's settings may hang each
# memory and block again at the tap that the routed estimate gives.
if {[info exists retap_at_global_route] && $retap_at_global_route} {
  source flow/clock_taps.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  global_route -start_incremental
  if {[info exists clock_balance] && [dict exists $clock_balance route_window]} {
    source flow/clock_balance.tcl
    # New nets have no routed estimate until the incremental route ends.
    set ::clock_balance_update {
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      global_route -start_incremental
    }
    set clock_port [get_name [lindex [get_property [get_clocks core_clk] sources] 0]]
    set inserted [balance_clock_tree [[$block findBTerm $clock_port] getNet] [dict keys $early_sinks] \
      [expr {[dict get $clock_balance route_window] * 1e-12}] [expr {[dict get $clock_balance step] * 1e-12}] \
      [dict get $clock_balance buffer]]
    puts "clock balance: $inserted buffers"
  }
  set retapped [retap_early_sinks]
  puts "early sinks moved to another tap: $retapped"
  detailed_placement
  check_placement -verbose
  tee -file $reports/global_route_usage_retap.txt [list global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/global_route_congestion_retap.rpt -verbose]
  estimate_parasitics -global_routing
  read_session_constraints
  report_wns
  report_tns
}

# REPAIR
# Routed wires cost the word link's ports a few picoseconds against the hold
# buffers in front of their registers, so setup is repaired once more on the
# routed estimate and the touched nets are routed again.
# Slews are kept 10% inside the limit, because extraction after detailed
# routing reads a little above the global route's estimate.
#
# A level's settings may have the repair read the routed estimate back from
# a SPEF file, with the nets that it creates on the placement estimate. On
# the top, a repair with the global router following every change had not
# finished its first pass after 25 minutes.
proc routed_estimate {} {
  global out_dir slow_corner fast_corner global_route_repair_source
  if {[info exists global_route_repair_source] && $global_route_repair_source eq "spef"} {
    estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
    estimate_parasitics -placement
    foreach corner [list $slow_corner $fast_corner] {
      read_spef -corner $corner $out_dir/global_route_$corner.spef
    }
    read_session_constraints
  } else {
    estimate_parasitics -global_routing
  }
}

if {$::env(GLOBAL_ROUTE_REPAIR)} {
  routed_estimate
  global_route -start_incremental
  repair_design_all -slew_margin 10
  repair_timing -setup -setup_margin 5 -skip_buffer_removal {*}$setup_repair_options
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement -verbose
  tee -file $reports/global_route_usage_final.txt [list global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/global_route_congestion_final.rpt -verbose]

  # The nets that the incremental route takes round a detour come back
  # with longer wires, and on the engine 16 pins then ended over the slew
  # limit after detailed routing, so the design is repaired again on the
  # new routes. A repair estimates the wires that it creates from their
  # placement, and the router may lay them on M2 to M4, so one round left
  # three pins of the top over the limit (up to 146.8 ps, behind wires of
  # 70 to 116 um): the rounds go on until the routed estimate shows no pin
  # over the limit, or six have run.
  #
  # The engines have no rows. Legalization takes a repeater that the repair
  # puts over one to the nearest free site, which for a net from the hub to
  # the west column is the hub's west edge beside its driver. Every round
  # then added a buffer there and left the wire over both engines as long
  # as before (apb_prdata[14] on trial pinx's placement, run record
  # global-route-slew-rounds), so such a repeater is first moved into the
  # channel above or below the engine, whichever is nearer.
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set engine_boxes {}
  if {[info exists channel_keepouts]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $channel_keepouts} {
        lappend engine_boxes [$inst getBBox]
      }
    }
  }

  set rounds 0
  while {$rounds < 6} {
    routed_estimate
    set over [sta::max_slew_violation_count]
    puts "global route repair: $over pins over the slew limit before round [expr {$rounds + 1}]"
    if {$over > 0} {
      report_check_types -max_slew -violators
    }
    if {$rounds > 0 && $over == 0} break
    incr rounds
    global_route -start_incremental
    set existing [dict create]
    foreach inst [$block getInsts] {
      dict set existing [$inst getName] 1
    }
    repair_design_all -slew_margin 10

    set moved 0
    foreach inst [$block getInsts] {
      if {[dict exists $existing [$inst getName]]} continue
      lassign [$inst getLocation] x y
      foreach box $engine_boxes {
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set south [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight]}]
        set north [expr {[$box yMax] + $halo}]
        $inst setLocation $x [expr {$y - $south < $north - $y ? $south : $north}]
        incr moved
      }
    }
    puts "global route repair: $moved repeaters moved off the engines in round $rounds"
    detailed_placement
    check_placement -verbose
    tee -append -file $reports/global_route_usage_final.txt [list global_route -end_incremental -allow_congestion \
      -congestion_report_file $reports/global_route_congestion_final.rpt -verbose]
  }
  estimate_parasitics -global_routing
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 -scenes $slow_corner > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 -scenes $fast_corner > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt

set summary [open $reports/global_route_summary.txt w]
write_stage_summary $summary
write_clock_summary $summary
close $summary
source flow/reports.tcl
write_setup_groups $reports/global_route_setup_groups.txt
if {[llength $block_views]} {
  write_clock_regions $reports/global_route_clock_regions.txt
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $out_dir/global_route.png
}
report_wns
report_tns

write_db $out_dir/global_route.odb

