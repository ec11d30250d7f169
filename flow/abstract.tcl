source flow/load.tcl

# Each timing model is written in a session with its corner alone, because
# with several corners loaded every view takes the slow clock to output. Port
# drivers are left out, since the model would count them into every arc.
set timing_model_view 1
set timing_corner $::env(VIEW_CORNER)
set view [dict get {SS slow TT typical FF fast} $timing_corner]
load_checkpoint 6_final
read_spef $out_dir/6_final.spef

# The port budgets count from the registers' mean arrival on the extracted
# layout, so the constraints are read again once the SPEF is in.
set ::clock_tree_built 1
read_constraints

# The model keeps the arcs of scan_en for the top's shift mode. It carries
# no derates, because the top derates the block's arcs as its own cells.
unset_case_analysis [get_ports scan_en]
unset_timing_derate

write_timing_model -library_name ${top_module}_$view -cell_name $top_module $out_dir/${top_module}_$view.lib
# The abstract blocks every layer that the block routes on. A shared layer
# (settings) is the block's own only over its band, a rectangle, and
# outside it holds only the supply straps, which the LEF carries as the
# supply pins' shapes, so its obstruction is cut down to the band and the
# level above routes between the straps. A signal wire on that layer
# outside the band stops the stage.
proc wires_outside_band {block layer_name x0 y0 x1 y1} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      set layer [$decoder getLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
      lassign [$decoder getPoint] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

proc cut_obstruction_to_band {lef layer_name box} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set in_layer 0
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
      set in_layer 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set in_layer [expr {[lindex $words 1] eq $layer_name}]
      if {$in_layer} {
        lappend kept $line "     RECT  $box ;"
        incr cut
        continue
      }
    } elseif {$in_layer && [lindex $words 0] eq "RECT"} {
      continue
    }
    lappend kept $line
  }
  if {$cut != 1} {
    error "the abstract holds $cut obstructions on $layer_name, not one"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}

if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
  if {[info exists shared_layer]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $shared_layer_band {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set outside [wires_outside_band $block $shared_layer $x0 $y0 $x1 $y1]
    if {[llength $outside]} {
      error "[llength $outside] signal nets have wires on $shared_layer outside its band: [lrange $outside 0 9]"
    }
    cut_obstruction_to_band $out_dir/$top_module.lef $shared_layer $shared_layer_band
    puts "obstruction on $shared_layer cut to $shared_layer_band um"
  }
}
