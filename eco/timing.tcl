source flow/vt_swap.tcl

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
