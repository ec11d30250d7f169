source flow/load.tcl
source flow/corners.tcl
source flow/eco_nets.tcl
source eco/timing.tcl
load_corners start
set_dont_use $dont_use_cells

set reports $out_dir/reports
set block [ord::get_db_block]
source flow/routing_layers.tcl
set_global_routing_layers

# The repairs must see routed or extracted wires. A net that has neither is
# timed from wire-load models (EST-0027), which sized the top's buffers for
# wires that they never saw (run record post-route-eco), so such a warning
# stops the stage.
proc repair {args} {
  tee -variable messages $args
  if {[regexp {EST-0027} $messages]} {
    error "[lindex $args 0] timed nets without parasitics (EST-0027)"
  }
}

proc new_cells {known} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      dict set found [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $found
}

# STARTING POINT
# The level's final database and its extraction, timed with the B0
# constraints. Nets that the repairs create or split take the placement
# estimate, whose source is set before the extraction is read. A new global
# route of the whole level can't serve as the estimate, because the global
# router skips every net that has wires. The fill goes first, because
# removing cells under the estimate stops the session (EST-0104).
remove_fillers
estimate_parasitics -placement
read_extraction start
write_timing_reports before
report_wns
report_tns

# CLOCK TREE
# The clock nets are set dont_touch on the database, since names with
# escaped brackets match nothing in get_nets (STA-0361), and 17 buffers of
# the context table's gated clocks were swapped in a trial (run record
# top-b0-eco). The clock gates are not, because repair_design stops
# (RSZ-3006) on a scan enable net that reaches a dont_touch gate's SE pin.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "clock tree: $clock_nets nets kept"

# Each cell's master and place, and each net's pins, before the repairs.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [pins_by_net]


# REPAIRS
set slew_margin $b0_slew_margin
repair repair_design_all -slew_margin $slew_margin
set slew_buffers [new_cells $start]

set hold_margin 5
set hold_buffers {}
if {[sta::worst_slack -min -corner $fast_corner] < $hold_margin || [sta::worst_slack -min -corner $slow_corner] < $hold_margin} {
  set known [dict merge $start $slew_buffers]
  repair repair_timing -hold -hold_margin $hold_margin
  set hold_buffers [new_cells $known]
}

set setup_buffers {}
if {[sta::worst_slack -max -corner $slow_corner] < 0} {
  set known [dict merge $start $slew_buffers $hold_buffers]
  repair repair_timing -setup -setup_margin 0 -skip_buffer_removal {*}$setup_repair_options
  set setup_buffers [new_cells $known]
}

# LEGALIZATION
# Only new and resized cells move: every other cell is locked while the
# placer legalizes, and released afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net is routed again when it is new or any of its pins changed: a cell
# added, removed, resized or moved on it.
set rerouted [unroute_changed_nets $start_pins]
set rerouted_clock [dict keys [dict filter $rerouted value CLOCK]]
set rerouted_signal [expr {[dict size $rerouted] - [llength $rerouted_clock]}]
puts "routed again: $rerouted_signal signal nets, [llength $rerouted_clock] clock nets"

# GLOBAL ROUTE OF THE TOUCHED NETS
# The global router routes only the nets without wires, and takes the
# wires of every other net, the clock nets among them, as used tracks
# where it stands now, after the touched nets' wires were destroyed. Every
# other net keeps its A0 wires: a new route of the whole engine lengthened
# the product clock's feed to the west column from 66.7 to 94.7 um (run
# record engine-outline), and a new route of the top's clock undid its
# tree. The incremental mode, begun before the repairs, counted the
# destroyed wires' tracks as used as well, and sent short nets of the
# hub's south rows round by the die's north edge (run record top-b0-eco).
tee -file $reports/b0_global_route.txt [list global_route -allow_congestion \
  -congestion_report_file $reports/b0_congestion.rpt -verbose]
report_guide_detours [dict keys $rerouted] $reports/b0_guide_detours.txt

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set access_nets [route_eco $reports/b0_drc.rpt]
set rerouted_clock [dict keys [dict filter $rerouted value CLOCK]]
set rerouted_signal [expr {[dict size $rerouted] - [llength $rerouted_clock]}]
check_antennas -report_file $reports/b0_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

# Extraction drops the router's patches from the wires, so the database is
# written first.
write_db $out_dir/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_extraction routed
write_timing_reports routed

# CHANGES
set resized {}
set vt_swapped {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] old_master x y orient
    if {$old_master eq $master && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    if {$old_master ne $master} {
      # Masters differ only in their threshold suffix after a Vt swap.
      if {[regsub {_[A-Z]+$} $old_master {}] eq [regsub {_[A-Z]+$} $master {}]} {
        lappend vt_swapped [list $name $old_master $master]
      } else {
        lappend resized [list $name $old_master $master]
      }
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved [list $name $master]
    }
  }
}

set report [open $reports/b0_changes.txt w]
puts $report "kind count"
foreach {kind cells} [list hold_buffer [dict size $hold_buffers] slew_buffer [dict size $slew_buffers] \
                        setup_buffer [dict size $setup_buffers] resized [llength $resized] \
                        vt_swap [llength $vt_swapped] moved [llength $moved]] {
  puts $report "$kind $cells"
}
puts $report "rerouted_signal $rerouted_signal"
puts $report "rerouted_clock [llength $rerouted_clock]"
puts $report "rerouted_for_access [llength $access_nets]"
puts $report ""
foreach {kind cells} [list hold_buffer $hold_buffers slew_buffer $slew_buffers setup_buffer $setup_buffers] {
  dict for {name master} $cells {
    puts $report "$kind $name $master"
  }
}
foreach entry $resized {
  puts $report "resized [join $entry]"
}
foreach entry $vt_swapped {
  puts $report "vt_swap [join $entry]"
}
foreach entry $moved {
  puts $report "moved [join $entry]"
}
foreach name $rerouted_clock {
  puts $report "rerouted_clock $name"
}
close $report
report_wns
report_tns
