# SLEW LIMIT
proc slew_limit {} {
  tee -quiet -variable worst {report_check_types -max_slew}
  if {![regexp -line {^\S+\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+} $worst -> limit]} {
    error "no slew limit in the constraints"
  }
  return $limit
}

# Signal nets with a pin over the slew limit less the margin (percent), by
# database name: the net and its pins over the limit with their slews. A
# port's net carries the port's name. The limit of the constraints is read
# again afterwards.
proc nets_over_slew {margin} {
  set limit [slew_limit]
  set_max_transition [expr {$limit * (1 - $margin / 100.0)}] [current_design]
  tee -quiet -variable violators {report_check_types -max_slew -violators}
  read_session_constraints
  set nets {}
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $object]} {
      set net [get_nets -of_objects $object]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set name [$db_net getName]
    if {![dict exists $nets $name]} {
      dict set nets $name net $net
      dict set nets $name pins {}
    }
    if {[llength $object]} {
      dict set nets $name pins [linsert [dict get $nets $name pins] end [list $object $slew]]
    }
  }
  return $nets
}

# ROUTED PATHS
# A net's wires as a graph of points on routing levels. A segment joins
# every point of the net that lies on it, and points at one place on
# adjacent levels are joined, because the router writes most of its vias as
# paths of their own. Returns the adjacency: node, then neighbours with
# their distances in database units.
proc wire_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set points {}
  set level 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        lappend segments [list $level {*}$last $x $y]
      }
      dict set points [list $level $x $y] 1
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      set level [expr {$level == $bottom ? $top : $bottom}]
      if {[llength $last]} {
        dict set points [list $level {*}$last] 1
      }
    }
  }

  set adjacency {}
  foreach node [dict keys $points] {
    dict set adjacency $node {}
  }
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    set along {}
    foreach node [dict keys $points] {
      lassign $node node_level x y
      if {$node_level == $level && $x >= min($x0, $x1) && $x <= max($x0, $x1)
          && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend along [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set previous {}
    foreach entry [lsort -integer -index 0 $along] {
      lassign $entry distance node
      if {[llength $previous]} {
        lassign $previous previous_distance previous_node
        dict lappend adjacency $node $previous_node [expr {$distance - $previous_distance}]
        dict lappend adjacency $previous_node $node [expr {$distance - $previous_distance}]
      }
      set previous $entry
    }
  }
  foreach node [dict keys $points] {
    lassign $node level x y
    set above [list [expr {$level + 1}] $x $y]
    if {[dict exists $points $above]} {
      dict lappend adjacency $node $above 0
      dict lappend adjacency $above $node 0
    }
  }
  return $adjacency
}

# The node where a pin meets its wire: a point on M1 or M2 inside the pin,
# or else the nearest point of the net.
proc pin_node {adjacency box} {
  set reach 60
  set best {}
  set best_distance {}
  foreach node [dict keys $adjacency] {
    lassign $node level x y
    if {$level <= 2 && $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return $node
    }
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Distance and parent of every node along the wires from the source.
proc shortest_paths {adjacency source} {
  set distances [dict create $source 0]
  set parents [dict create $source {}]
  set open [dict create $source 0]
  while {[dict size $open]} {
    set node {}
    dict for {candidate distance} $open {
      if {$node eq "" || $distance < $node_distance} {
        set node $candidate
        set node_distance $distance
      }
    }
    dict unset open $node
    foreach {next length} [dict get $adjacency $node] {
      set distance [expr {$node_distance + $length}]
      if {![dict exists $distances $next] || $distance < [dict get $distances $next]} {
        dict set distances $next $distance
        dict set parents $next $node
        dict set open $next $distance
      }
    }
  }
  return [list $distances $parents]
}

proc ancestors {parents node} {
  set chain {}
  while {$node ne ""} {
    lappend chain $node
    set node [dict get $parents $node]
  }
  return $chain
}

# PLACES FOR BUFFERS
# Two rows inside the core, and clear of the macros with their halos and of
# hard blockages. Returns the rows' box and the boxes kept out.
proc buffer_area {} {
  global macro_halo row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set edge [expr {round(2 * $row_height * $dbu)}]
  set rows [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
    [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]
  set keep_out {}
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $rows $keep_out]
}

proc placeable {x y area} {
  lassign $area rows keep_out
  lassign $rows x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# The placeable point of a path nearest to a distance along it (database
# units), sampled every row height. Returns the point and the first node
# of the path beyond it.
proc point_along {path distances wanted area} {
  global row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($row_height * $dbu)}]
  set best {}
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] level x0 y0
    lassign [lindex $path $index] level x1 y1
    set start [dict get $distances [lindex $path [expr {$index - 1}]]]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set offset 0} {$offset <= $length} {incr offset $step} {
      set fraction [expr {$length ? double($offset) / $length : 0.0}]
      set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
      set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
      set miss [expr {abs($start + $offset - $wanted)}]
      if {[placeable $x $y $area] && ($best eq "" || $miss < [lindex $best 0])} {
        set best [list $miss $x $y [lindex $path $index]]
      }
    }
  }
  return [lrange $best 1 end]
}

# NETS SPLIT ON THEIR ROUTES
# Each net given (nets_over_slew) gets a buffer of the cell on its routed
# wire, at the placeable point nearest the middle of its path to the
# farthest pin over the limit, and one more every span (um) of that path.
# A buffer takes the loads beyond its point, so both halves keep to the way
# that the router chose. Writes a line a net to the report and returns the
# new buffers' masters by instance.
proc split_on_routes {nets cell span report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [buffer_area]
  set split_buffers {}
  set report [open $report_file w]
  puts $report "net driver loads route_um worst_slew_ps buffers"
  dict for {name entry} $nets {
    set net [$block findNet $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
      puts "split: $name skipped, port or no wire"
      continue
    }

    set adjacency [wire_graph $net]
    set source [pin_node $adjacency [$driver getBBox]]
    lassign [shortest_paths $adjacency $source] distances parents
    set sta_pins {}
    foreach pin [get_pins -of_objects [dict get $entry net]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict set sta_pins $iterm $pin
      }
    }
    set load_nodes {}
    foreach iterm $loads {
      dict set load_nodes $iterm [pin_node $adjacency [$iterm getBBox]]
    }

    # The farthest pin over the limit, or the farthest load where only the
    # driver is over.
    set targets {}
    foreach item [dict get $entry pins] {
      set iterm [sta::sta_to_db_pin [lindex $item 0]]
      if {$iterm ne "NULL" && [dict exists $load_nodes $iterm]} {
        lappend targets $iterm
      }
    }
    if {![llength $targets]} {
      set targets $loads
    }
    set target {}
    foreach iterm $targets {
      set node [dict get $load_nodes $iterm]
      if {[dict exists $distances $node] && ($target eq "" || [dict get $distances $node] > $target_distance)} {
        set target $iterm
        set target_distance [dict get $distances $node]
      }
    }
    if {$target eq ""} {
      puts "split: $name skipped, no path to its loads"
      continue
    }
    set path [lreverse [ancestors $parents [dict get $load_nodes $target]]]
    set count [expr {max(1, int(ceil($target_distance / $dbu / $span)) - 1)}]

    # Farthest buffer first, so that each nearer one takes the next as a load.
    set worst [tcl::mathfunc::max {*}[lmap item [dict get $entry pins] {lindex $item 1}]]
    set taken {}
    set next_input {}
    set placed {}
    for {set index $count} {$index >= 1} {incr index -1} {
      set point [point_along $path $distances [expr {$target_distance * $index / ($count + 1)}] $area]
      if {![llength $point]} {
        continue
      }
      lassign $point x y node
      set pins {}
      foreach iterm $loads {
        if {[dict exists $taken $iterm] || ![dict exists $sta_pins $iterm]} {
          continue
        }
        if {$node in [ancestors $parents [dict get $load_nodes $iterm]]} {
          lappend pins [dict get $sta_pins $iterm]
          dict set taken $iterm 1
        }
      }
      if {$next_input ne ""} {
        lappend pins $next_input
      }
      if {![llength $pins]} {
        continue
      }
      # With a single load pin, insert_buffer takes the net from the pin.
      set net_option [expr {[llength $pins] > 1 ? [list -net [dict get $entry net]] : {}}]
      set buffer [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name split -net_name split_net]
      set next_input [get_pins [get_full_name $buffer]/A]
      set db_buffer [sta::sta_to_db_inst $buffer]
      dict set split_buffers [$db_buffer getName] [[$db_buffer getMaster] getName]
      lappend placed [format "%s at %.2f %.2f" [$db_buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts $report [format "%s %s %d %.1f %.1f %s" $name [[$driver getInst] getName] [llength $loads] \
      [expr {double($target_distance) / $dbu}] $worst [join $placed ", "]]
  }
  close $report
  return $split_buffers
}

# ROUTE OF THE SPLIT NETS
# The new buffers are legalized with every other cell locked, and the nets
# whose pins changed lose their wires and are routed again. The global
# router routes only the nets without wires, so it needs no incremental
# mode here. The nets routed again are left in the caller's dictionary
# rerouted. Returns the nets that DRT-1231 named.
proc route_split {start_cells start_pins tag} {
  global reports signal_layers clock_layers rerouted
  set block [ord::get_db_block]

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted [unroute_changed_nets $start_pins]
  tee -file $reports/${tag}_global_route.txt [list global_route -allow_congestion \
    -congestion_report_file $reports/${tag}_congestion.rpt -verbose]
  report_guide_detours [dict keys $rerouted] $reports/${tag}_guide_detours.txt
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set access_nets [route_eco $reports/${tag}_drc.rpt]
  check_antennas -report_file $reports/${tag}_antennas.txt
  if {![design_is_routed]} {
    error "unrouted nets remain after the split"
  }
  return $access_nets
}
