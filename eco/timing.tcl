proc read_extraction {name} {
  global out_dir slow_corner fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $out_dir/$name.spef
  }
  set ::clock_tree_built 1
  read_session_constraints
}

proc write_timing_reports {tag} {
  global reports slow_corner fast_corner
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 -scenes $slow_corner > $reports/b0_${tag}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 -scenes $fast_corner > $reports/b0_${tag}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/b0_${tag}_electrical.txt
  set summary [open $reports/b0_${tag}_summary.txt w]
  write_stage_summary $summary
  puts $summary "slew_violations [sta::max_slew_violation_count]"
  puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
  close $summary
}

# The same cell one threshold faster. The flavours share footprint and
# pins, so a swap leaves the routed wires as they are.
proc faster_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set faster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  if {![llength [get_lib_cells -quiet */$faster]]} {
    return ""
  }
  return $faster
}

# The cells given (STA cells by name) that have a faster threshold, swapped
# to it. Returns the new masters by instance.
proc swap_cells {cells} {
  set masters {}
  dict for {name cell} $cells {
    set master [faster_master [get_property $cell ref_name]]
    if {$master ne ""} {
      replace_cell $cell $master
      dict set masters [[sta::sta_to_db_inst $cell] getName] $master
    }
  }
  return $masters
}

# Drivers of pins over the slew limit less the margin (percent), swapped to
# a faster threshold until none is left or none can be swapped. Returns the
# new masters by instance.
proc swap_drivers {margin} {
  set masters {}
  for {set step 0} {$step < 2} {incr step} {
    set drivers {}
    dict for {name entry} [nets_over_slew $margin] {
      foreach driver [get_pins -quiet -of_objects [dict get $entry net] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set swapped [swap_cells $drivers]
    set masters [dict merge $masters $swapped]
    if {![dict size $swapped]} {
      break
    }
  }
  return $masters
}

# Cells on the setup paths at the slow corner with less than the margin
# (ps) swapped to a faster threshold, a round at a time, until no path is
# left or none can be swapped. A swap keeps the footprint and the wires,
# as in swap_drivers. Only data-path drivers are swapped: the clock nets
# are kept. Returns the new masters by instance.
proc swap_setup_paths {margin} {
  global slow_corner
  set masters {}
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack -scenes $slow_corner]
    if {![llength $paths]} {
      break
    }
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$db_net getSigType] eq "CLOCK"} continue
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
    set swapped [swap_cells $cells]
    set masters [dict merge $masters $swapped]
    puts "setup swaps, round [expr {$round + 1}]: [llength $paths] paths, [dict size $swapped] cells"
    if {![dict size $swapped]} {
      break
    }
  }
  return $masters
}
