source flow/load.tcl
load_checkpoint global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop]
set out_buffer_master [[ord::get_db] findMaster $scan_out_buffer]

# OWN CHAINS
# A scan input that drives nothing belongs to this level's own chains. The
# others feed a hardened block's chains, which are stitched inside it.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  lappend chain_ports $index
}
set chain_ports [lsort -integer $chain_ports]
if {![llength $chain_ports]} {
  error "no free scan input for this level's chains"
}

# FLOPS BY CLOCK
set flops_by_clock {}
set clocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    lappend flops $inst
  }
  if {[llength $flops]} {
    dict set flops_by_clock $name $flops
    incr clocked [llength $flops]
  }
}
set all_scan 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master} {
    incr all_scan
  }
}
if {$clocked != $all_scan} {
  error "$all_scan scan flops, but $clocked of them on exactly one clock"
}

# CHAINS PER CLOCK
# Each clock gets chains in proportion to its flops, at least one, and the
# largest clock takes what rounding leaves.
set clock_names [lsort [dict keys $flops_by_clock]]
set chain_counts {}
set largest ""
set assigned 0
foreach name $clock_names {
  set count [llength [dict get $flops_by_clock $name]]
  set share [expr {max(1, int(round(double([llength $chain_ports]) * $count / $clocked)))}]
  dict set chain_counts $name $share
  incr assigned $share
  if {$largest eq "" || $count > [llength [dict get $flops_by_clock $largest]]} {
    set largest $name
  }
}
dict incr chain_counts $largest [expr {[llength $chain_ports] - $assigned}]

# ORDER BY LOCATION
# Flops are visited in columns of column_width across the long side of the
# core, up one column and down the next, and each clock's sequence is cut
# into chains of equal length. A synchronizer's first stage is followed at
# once by its second, whose D pin it already drives, so the chain adds no
# load to the first stage and never ends on it.
set core [$block getCoreArea]
set along_x [expr {[$core dx] >= [$core dy]}]
set column_width [expr {round(5.0 * $dbu)}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine_key {inst} {
  global along_x column_width
  lassign [location $inst] x y
  if {!$along_x} {
    lassign [list $y $x] x y
  }
  set column [expr {$x / $column_width}]
  set step [expr {$column % 2 ? -$y : $y}]
  return [list $column $step]
}

proc compare_keys {a b} {
  lassign $a column_a step_a
  lassign $b column_b step_b
  if {$column_a != $column_b} {
    return [expr {$column_a < $column_b ? -1 : 1}]
  }
  return [expr {$step_a < $step_b ? -1 : $step_a > $step_b}]
}

# CHAIN ENDS
# The last flop of each chain is the free flop of its clock nearest to the
# chain's scan output, taken out of the sequence before it is cut. Only the
# scan output has a functional budget (the scan input and the SI pins are
# held by scan_en), so the long link into that flop costs nothing outside
# shift mode.
proc port_location {name} {
  global block
  return [box_center [[$block findBTerm $name] getBBox]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
set port_index 0
foreach name $clock_names {
  set keyed {}
  set second_stages {}
  set synchronizers {}
  foreach inst [dict get $flops_by_clock $name] {
    set inst_name [$inst getName]
    if {[regexp {^(.*)second_stage(.*)$} $inst_name -> prefix suffix]} {
      set first [$block findInst ${prefix}first_stage$suffix]
      if {$first ne "NULL" && [$first getMaster] eq $scan_master} {
        dict set second_stages [$first getName] $inst
        dict set synchronizers $inst_name 1
        dict set synchronizers [$first getName] 1
        continue
      }
    }
    lappend keyed [list [serpentine_key $inst] $inst]
  }

  set count [dict get $chain_counts $name]
  set ends {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [port_location scan_out\[[lindex $chain_ports [expr {$port_index + $i}]]\]] port_x port_y
    set best -1
    set best_distance 0
    set position 0
    foreach entry $keyed {
      set inst [lindex $entry 1]
      if {![dict exists $synchronizers [$inst getName]]} {
        lassign [location $inst] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      incr position
    }
    lappend ends [lindex $keyed $best 1]
    set keyed [lreplace $keyed $best $best]
  }

  set ordered {}
  foreach entry [lsort -command compare_keys -index 0 $keyed] {
    set inst [lindex $entry 1]
    lappend ordered $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend ordered [dict get $second_stages [$inst getName]]
    }
  }

  set total [llength $ordered]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    if {$end < $total && [string match *first_stage* [[lindex $ordered [expr {$end - 1}]] getName]]} {
      incr end
    }
    set flops [concat [lrange $ordered $start [expr {$end - 1}]] [list [lindex $ends $i]]]
    lappend chains [list [lindex $chain_ports $port_index] $name $flops]
    set start $end
    incr port_index
  }
}

# STITCH
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

set report [open $out_dir/reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock flops
  set previous [port_net scan_in\[$index\]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output leaves its tie net and gets a buffer of its own beside
  # the port, so the last flop's functional net sees no port load.
  set bterm [$block findBTerm scan_out\[$index\]]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
  }
  set buffer [odb::dbInst_create $block $out_buffer_master scan_out_buffer_$index]
  set out_net [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$out_buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$out_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index $clock [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report

# Tie nets left without loads go with their cells.
foreach net [$block getNets] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] in [list $tie_high_cell $tie_low_cell]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $ties]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

foreach chain $chains {
  lassign $chain index clock flops
  puts "chain $index: $clock, [llength $flops] flops"
}

write_db $out_dir/stitch.odb
