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

# Cells on the setup paths at the slow corner with less than the margin
# (ps) swapped to a faster threshold, a round at a time, until no path is
# left or none can be swapped. A swap keeps the footprint and the wires,
# as for slew. Only data-path drivers are swapped: the clock nets are kept,
# and so are the cells whose names match the skip pattern. Returns the new
# masters by instance.
proc swap_setup_paths {margin {skip ""}} {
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
        if {$skip ne "" && [string match $skip [get_full_name $cell]]} continue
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
