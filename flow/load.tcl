source flow/settings/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_root/$level"}]
file mkdir $out_dir/reports
set_thread_count $threads

# The kit's SIMPLE libraries carry timing groups on output pins, which
# OpenSTA ignores after a warning each.
suppress_message STA 1212

proc read_views {} {
  global tech_lef cell_lefs kit_lef_dir macro_names block_views
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach name $macro_names {
    read_lef $kit_lef_dir/$name.lef
  }
  foreach {name lef lib} $block_views {
    read_lef $lef
  }
}

# A block's views are named by corner beside the slow one.
proc block_liberty {slow_lib corner} {
  set view [dict get {SS slow TT typical FF fast} $corner]
  return [regsub {_slow\.lib$} $slow_lib _$view.lib]
}

# The standard cells go first, so the session takes their units (ps, fF).
proc read_timing {} {
  global kit_lib_dir macro_names block_views slow_corner
  if {![info exists ::timing_corner]} {
    set ::timing_corner $slow_corner
  }
  foreach file [corner_liberty $::timing_corner] {
    read_liberty $file
  }
  foreach name $macro_names {
    read_liberty $kit_lib_dir/$name.lib
  }
  foreach {name lef lib} $block_views {
    read_liberty [block_liberty $lib $::timing_corner]
  }
}

# A constraint that names nothing is an error, not a warning.
proc read_constraints {} {
  global level kit_dir
  tee -variable messages [list read_sdc flow/constraints/$level.sdc]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints match nothing:\n[join $unmatched \n]"
  }
  source $kit_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops power analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The SDC holds scan_en at 0 in functional mode, which leaves its net without
# slews, so repair would never buffer its fanout of every scan flop. The
# optimizing stages lift that and cut the setup paths from scan_en, which
# sign-off times at 10 ns in shift mode. Its hold paths stay timed, since they
# are the same in both modes (one tree, the same port budget and hold
# uncertainty), so that hold repair covers its arrival at every SE pin and
# test enable.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# The SDC also holds scan_mode at 0, and its net, which runs from the west
# edge to the scan gates of every engine's chains and to the reset bypasses,
# is left without slews in the same way. Its case analysis is lifted only
# while repair buffers nets, because with scan_mode free the reset paths
# through the bypasses would be timed as functional paths.
proc repair_design_all {args} {
  set static [get_ports -quiet scan_mode]
  if {[llength $static]} {
    unset_case_analysis $static
  }
  repair_design {*}$args
  if {[llength $static]} {
    set_case_analysis 0 $static
  }
}

proc load_checkpoint {stage} {
  global out_dir
  read_db $out_dir/$stage.odb
  read_timing
  read_constraints
}

# MARKER SUMMARY
# The router's final report and those of every fifth iteration (named
# after the final one), summed up by flow/drc_markers.py.
proc write_marker_summary {drc_report summary} {
  set reports {}
  foreach file [lsort -dictionary [glob -nocomplain [file rootname $drc_report]*]] {
    if {$file ne $summary && [file extension $file] ne ".txt"} {
      lappend reports $file
    }
  }
  if {![llength $reports]} {
    error "no marker report from the router: $drc_report"
  }
  exec python3 flow/drc_markers.py {*}$reports --out $summary
}
