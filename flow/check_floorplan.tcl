source flow/settings/common.tcl
set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
source $settings
set out_dir $build_root/$level

# TARGETS
# The plan's floorplan and scan targets. The starting utilization counts the
# synthesized cells and the memories over the core, a hardened block by its
# own synthesized content. The placed one counts cells, taps and macros, a
# hardened block by its placed content, and is held under a ceiling.
set targets {
  gf_engine {
    utilization {0.70 0.74}
    placed_utilization 0.78
    signal_layers {M2 M6}
    supply_layer M6
    pin_layer M5
    pin_sides {north {clk word_*} south {drain_*}}
    macros {fakeregfile_128x64 {4 {R0 MY} row}}
  }
  pequin_ece {
    utilization {0.50 0.54}
    placed_utilization 0.62
    signal_layers {M2 M7}
    supply_layer M9
    pin_layer {M4 M5}
    pin_sides {north {clk ing_*} south {egr_* cpl_*} west {desc_* apb_* scan_*}}
    middle_pins {ing_* egr_* cpl_*}
    channel_fill 0.75
    macros {
      gf_engine {4 {R0 MY} row}
      fakeregfile_64x64 {2 {R0 MY} column}
      fakeram_256x64 {1 {R0 MY} any}
    }
  }
}
set target [dict get $targets $level]

set failures 0
proc result {ok name detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ROUTING LAYERS
result [expr {$signal_layers eq [dict get $target signal_layers]}] routing_layers \
  "settings $signal_layers, target [dict get $target signal_layers]"
result [expr {$supply_pin_layer eq [dict get $target supply_layer]}] supply_pin_layer \
  "settings $supply_pin_layer, target [dict get $target supply_layer]"
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set bad_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {$layer ni [dict get $target pin_layer]} {
        lappend bad_pins "[$bterm getName]:$layer"
      }
    }
  }
}
result [expr {![llength $bad_pins]}] signal_pin_layers \
  "[llength $bad_pins] pins off [dict get $target pin_layer] [lrange $bad_pins 0 4]"
result [expr {[lsort -unique $supply_layers] eq [list [dict get $target supply_layer]]}] supply_pins \
  "supply pins on [lsort -unique $supply_layers]"

# UTILIZATION
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc synthesized_content {name} {
  global build_root macro_names
  set report [open $build_root/$name/reports/synth_stat.txt]
  set text [read $report]
  close $report
  regexp {Chip area for module '\\[^']+': ([0-9.]+)} $text -> area
  foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+-\s+(\S+)$} $text] {
    if {$cell in $macro_names} {
      set area [expr {$area + $count * [master_area $cell]}]
    } elseif {[file exists $build_root/$cell/reports/synth_stat.txt]} {
      set area [expr {$area + $count * [synthesized_content $cell]}]
    }
  }
  return $area
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {[synthesized_content $level] / $core_area}]
lassign [dict get $target utilization] low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.3f at synthesis (target %.2f to %.2f, settings %s)" $utilization $low $high $utilization_range]

set content 0.0
set block_content {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] && [$master getName] ni $macro_names} {
    set name [$master getName]
    if {![dict exists $block_content $name]} {
      set summary [open $build_root/$name/reports/place_summary.txt]
      dict set block_content $name [dict get [read $summary] content_area_um2]
      close $summary
    }
    set area [dict get $block_content $name]
  }
  set content [expr {$content + $area}]
}
set placed [expr {$content / $core_area}]
set ceiling [dict get $target placed_utilization]
result [expr {$placed <= $ceiling}] placed_utilization [format "%.3f at %s (ceiling %.2f)" $placed $stage $ceiling]

# PIN SIDES
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
proc settings_side {name} {
  global pin_sides
  foreach {side start end patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}
dict for {side patterns} [dict get $target pin_sides] {
  foreach pattern $patterns {
    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
      set placed [side_of $bterm]
      set asked [settings_side $name]
      if {$placed ne $side || $asked ne $side} {
        lappend wrong "$name (settings $asked, placed $placed)"
      }
    }
    result [expr {![llength $wrong]}] "pins $pattern" "target $side; [llength $wrong] wrong [lrange $wrong 0 2]"
  }
}
if {[dict exists $target middle_pins]} {
  set width [um [$die dx]]
  foreach pattern [dict get $target middle_pins] {
    set outside 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set x [um [[[lindex [$bterm getBPins] 0] getBBox] xCenter]]
      if {$x < $width / 3 || $x > 2 * $width / 3} {
        incr outside
      }
    }
    result [expr {$outside == 0}] "middle $pattern" "$outside pins outside the middle third"
  }
}

# MACROS
# The side of a placed macro that holds most of its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr west -1
    }
  }
  return [expr {$west > 0 ? "west" : "east"}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round(($macro_halo + $hold_strip_width) * $dbu)}]
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
  }
}
dict for {master rule} [dict get $target macros] {
  lassign $rule count orientations arrangement
  set instances {}
  foreach inst $all_macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend instances $inst
    }
  }
  result [expr {[llength $instances] == $count}] "$master count" "[llength $instances] of $count"

  set bad {}
  set rows {}
  set columns {}
  foreach inst $instances {
    if {[$inst getOrient] ni $orientations} {
      lappend bad "[$inst getName] [$inst getOrient]"
    }
    lappend rows [[$inst getBBox] yMin]
    lappend columns [[$inst getBBox] xMin]
  }
  result [expr {![llength $bad]}] "$master orientation" "allowed $orientations; [lrange $bad 0 2]"
  if {$arrangement eq "row"} {
    result [expr {[llength [lsort -unique $rows]] == 1}] "$master row" "[llength [lsort -unique $rows]] distinct rows"
  } elseif {$arrangement eq "column"} {
    result [expr {[llength [lsort -unique $columns]] == 1}] "$master column" "[llength [lsort -unique $columns]] distinct columns"
  }

  # Kit memories: the strip beside the pin edge lies in the core, is free of
  # other macros and carries a soft blockage.
  if {$master ni $macro_names} continue
  set blocked {}
  foreach inst $instances {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[pin_edge $inst] eq "west"} {
      set region [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    }
    if {[lindex $region 0] < [$core xMin] || [lindex $region 2] > [$core xMax]} {
      lappend blocked "$name faces the core edge"
      continue
    }
    foreach other $all_macros {
      if {$other ne $inst && [overlaps $region [corners [$other getBBox]]]} {
        lappend blocked "$name faces [$other getName]"
      }
    }
    set soft 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] && [overlaps $region [corners [$blockage getBBox]]]} {
        set soft 1
      }
    }
    if {!$soft} {
      lappend blocked "$name has no hold strip"
    }
  }
  result [expr {![llength $blocked]}] "$master pin edges" "[lrange $blocked 0 2]"
}

# Top: engines R0 to the west of the hub and MY to the east, the queue
# memories in the hub, and channels over and under the engines wide
# enough for the counted wires on M4 and M6.
if {$level eq "pequin_ece"} {
  set west_edges {}
  set east_edges {}
  set engine_bottom [$core yMax]
  set engine_top [$core yMin]
  foreach inst $all_macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "gf_engine"} continue
    if {[$inst getOrient] eq "R0"} {
      lappend west_edges [$box xMax]
    } else {
      lappend east_edges [$box xMin]
    }
    set engine_bottom [expr {min($engine_bottom, [$box yMin])}]
    set engine_top [expr {max($engine_top, [$box yMax])}]
  }
  foreach inst $all_macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set hub_box [$inst getBBox]
    }
  }
  set sides_ok [expr {[llength $west_edges] == 2 && [llength $east_edges] == 2 &&
    [tcl::mathfunc::max {*}$west_edges] <= [$hub_box xMin] && [tcl::mathfunc::min {*}$east_edges] >= [$hub_box xMax]}]
  result $sides_ok "engine sides" "R0 west of the hub: [llength $west_edges], MY east of it: [llength $east_edges]"

  set queues_in_hub 1
  foreach inst $all_macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" &&
        ([$box xMin] < [tcl::mathfunc::max {*}$west_edges] || [$box xMax] > [tcl::mathfunc::min {*}$east_edges])} {
      set queues_in_hub 0
    }
  }
  result $queues_in_hub "queues in the hub" "queue memories between the inner engines"

  set per_um 0.0
  foreach layer {M4 M6} {
    set per_um [expr {$per_um + $dbu / double([[$tech findLayer $layer] getPitch])}]
  }
  set south [um [expr {$engine_bottom - [$core yMin]}]]
  set north [um [expr {[$core yMax] - $engine_top}]]
  set capacity [expr {[dict get $target channel_fill] * $per_um * ($north + $south)}]
  result [expr {$capacity >= $channel_wires}] channels \
    [format "north %.2f um, south %.2f um: %.0f tracks at %.0f%% for %d wires" \
      $north $south $capacity [expr {100 * [dict get $target channel_fill]}] $channel_wires]
}

# Rows keep the halo clear around every macro.
set crowded {}
foreach inst $all_macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach row [$block getRows] {
    if {[overlaps $keep_out [corners [$row getBBox]]]} {
      lappend crowded "[$inst getName] [$row getName]"
    }
  }
}
result [expr {![llength $crowded]}] halos "[llength $crowded] rows inside a halo [lrange $crowded 0 1]"

# SCAN
set scan 0
set plain 0
set left_out {}
set off_enable 0

# The scan enable and every net that buffers of it drive.
set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set i 0} {$i < [llength $scan_enable_nets]} {incr i} {
  foreach iterm [[lindex $scan_enable_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_enable_nets [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_flop} {
    incr scan
    if {[[$inst findITerm SE] getNet] ni $scan_enable_nets} {
      incr off_enable
    }
  } elseif {$master eq $plain_flop} {
    incr plain
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend left_out "[$inst getName] $master"
  }
}
result [expr {$scan > 0 && $plain == 0}] scan_flops "$scan scan flops, $plain plain flops"
result [expr {$off_enable == 0}] scan_enable "$off_enable scan flops off scan_en"
set unexpected {}
foreach item $left_out {
  lassign $item name master
  if {![string match *reset* $name] || ![string match DFFASRHQN* $master]} {
    lappend unexpected $item
  }
}
result [expr {![llength $unexpected]}] non_scan_flops \
  "[llength $left_out] left out (reset synchronizers only) [lrange $unexpected 0 2]"

# CHAINS
# Each of this level's scan inputs is followed from flop to flop, through the
# buffers that hold repair may have put on the way, to its scan output. A
# chain that enters a hardened block at scan_in[j] leaves it at scan_out[j]
# and counts the block's chain j from the block's own report. A chain through
# a block holds that block's chain alone, from port to port as in the RTL. A
# chain must reach its own output and hold no more than max_chain flops, and
# together the chains must hold every scan flop and every block chain.
set max_chain 600

proc next_stage {net} {
  global scan_flop
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    set current [lindex $nets $i]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq $scan_flop && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
        return [list block $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        return [list port $index]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return {}
}

# Chain lengths from a block's report, -1 for a chain it does not list.
proc block_chain_length {master index} {
  global build_root block_chain_lengths
  if {![dict exists $block_chain_lengths $master]} {
    set lengths {}
    set path $build_root/$master/reports/scan_chains.txt
    if {[file exists $path]} {
      set report [open $path]
      foreach {line chain length} [regexp -all -inline -line {^chain (\d+) \S+ (\d+)$} [read $report]] {
        dict set lengths $chain $length
      }
      close $report
    }
    dict set block_chain_lengths $master $lengths
  }
  if {![dict exists $block_chain_lengths $master $index]} {
    return -1
  }
  return [dict get $block_chain_lengths $master $index]
}

set block_chain_lengths {}
set block_inputs 0
foreach inst $all_macros {
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
      incr block_inputs
    }
  }
}

set on_chains {}
set on_blocks {}
set chain_faults {}
set chain_count 0
set through_blocks 0
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] unconnected"
    continue
  }
  set length 0
  set own_flops 0
  set blocks_on_chain 0
  set last_block ""
  set end {}
  while {1} {
    lassign [next_stage $net] kind item
    if {$kind eq "flop"} {
      if {[dict exists $on_chains [$item getName]]} {
        set end "loops at [$item getName]"
        break
      }
      dict set on_chains [$item getName] 1
      incr length
      incr own_flops
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "block"} {
      set inst [$item getInst]
      regexp {^scan_in\[(\d+)\]$} [[$item getMTerm] getName] -> inner
      incr blocks_on_chain
      set last_block "[$inst getName]/scan_out\[$inner\]"
      if {[dict exists $on_blocks $last_block]} {
        set end "loops at $last_block"
        break
      }
      dict set on_blocks $last_block 1
      set inner_length [block_chain_length [[$inst getMaster] getName] $inner]
      set output [$inst findITerm scan_out\[$inner\]]
      if {$inner_length < 0} {
        set end "[$inst getName] chain $inner, which its report does not list"
        break
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set end "$last_block, unconnected"
        break
      }
      incr length $inner_length
      set net [$output getNet]
    } elseif {$kind eq "port"} {
      set end $item
      break
    } else {
      set end "broken after $length flops"
      break
    }
  }
  incr chain_count
  if {$last_block ne ""} {
    incr through_blocks
  }
  set longest [expr {max($longest, $length)}]
  if {$end ne $index} {
    lappend chain_faults "chain $index ends at $end"
  } elseif {$length > $max_chain} {
    lappend chain_faults "chain $index holds $length flops"
  } elseif {$length == 0} {
    lappend chain_faults "chain $index is empty"
  } elseif {$blocks_on_chain > 1 || ($blocks_on_chain == 1 && $own_flops > 0)} {
    lappend chain_faults "chain $index holds $blocks_on_chain block chains and $own_flops flops of this level"
  }
}
set off_chain [expr {$scan - [dict size $on_chains]}]
set off_blocks [expr {$block_inputs - [dict size $on_blocks]}]
result [expr {$chain_count > 0 && ![llength $chain_faults] && $off_chain == 0 && $off_blocks == 0}] scan_chains \
  "$chain_count chains ($through_blocks through blocks), longest $longest, $off_chain scan flops and $off_blocks block chains off the chains [lrange $chain_faults 0 2]"

puts "$failures misses"
exit [expr {$failures > 0}]
