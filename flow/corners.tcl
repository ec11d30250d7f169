# The stages after placement time the slow and the fast corner together, so
# that hold is repaired against both. The banks have one typical view, which
# serves at each corner under the SDC's wider derates.
set fast_corner FF
set clock_wire_layer M5

# The kit's RVT SIMPLE view at FF is a later release that splits the XOR and
# XNOR arcs by unateness, so OpenSTA cannot pair them with the slow corner's
# and warns for each. The engine's XOR and XNOR gates are all LVT. The banks'
# one view is read for both corners, which warns that it exists already.
suppress_message STA 1111
suppress_message STA 1140

proc load_corners {stage} {
  global out_dir slow_corner fast_corner kit_lib_dir macro_names block_views
  read_db $out_dir/$stage.odb
  define_corners $slow_corner $fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
    foreach name $macro_names {
      read_liberty -corner $corner $kit_lib_dir/$name.lib
    }
    foreach {name lef lib} $block_views {
      read_liberty -corner $corner [block_liberty $lib $corner]
    }
  }
  read_session_constraints
}

# The kit estimates clock wires at 51 ohm/um, where M5 has 19, so the clock
# takes M5's values after every reading of the constraints.
proc read_session_constraints {} {
  global clock_wire_layer
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  release_scan_enable
}

# SUMMARY
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc write_stage_summary {channel} {
  global slow_corner fast_corner
  puts $channel "cell_area_um2 [format %.1f [cell_area]]"
  puts $channel "setup_wns_ps [format %.1f [sta::worst_slack -max -corner $slow_corner]]"
  puts $channel "setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner $slow_corner]]"
  foreach corner [list $slow_corner $fast_corner] {
    puts $channel "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    puts $channel "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
  }
}

# Register arrivals come from the signoff helpers, which leave out the clock
# gates, memories and blocks. Those early sinks are listed beside them.
proc write_clock_summary {channel} {
  global slow_corner fast_corner early_sinks
  sta::worst_slack_cmd max
  set registers [dict get [::clock_arrival::latencies [dict keys $early_sinks]] core_clk]
  foreach corner [list $slow_corner $fast_corner] {
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel "register_latency_${corner}_ps [format {%.1f %.1f %.1f} $low $mean $high]"
    puts $channel "register_skew_${corner}_ps [format %.1f [expr {$high - $low}]]"
    dict for {master entry} $early_sinks {
      set latencies {}
      set pin [lindex $entry 0 0]
      foreach cell [get_cells -filter "ref_name == $master"] {
        set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $cell]/$pin] vertices] 0] rise 1]
        lappend latencies [format %.1f [expr {[dict get $arrivals core_clk $corner] * 1e12}]]
      }
      puts $channel "${master}_latency_${corner}_ps $latencies"
    }
  }
}
