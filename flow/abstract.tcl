source flow/load.tcl

# Each timing model is written in a session with its corner alone, because
# with several corners loaded every view takes the slow clock to output. Port
# drivers are left out, since the model would count them into every arc.
set timing_model_view 1
set timing_corner $::env(VIEW_CORNER)
set view [dict get {SS slow TT typical FF fast} $timing_corner]
load_checkpoint place
estimate_parasitics -placement

# The model keeps the arcs of scan_en for the top's shift mode.
unset_case_analysis [get_ports scan_en]

# Before the clock tree is built each gated clock is one unbuffered net of up
# to 256 sinks. Its delay would enter the model as 780 ps of clock insertion
# and shift every output arc at the top, whose clocks are ideal too, so the
# gates and their nets are taken as ideal here.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set output [get_pins $name/GCLK]
  set_assigned_delay -cell -from [get_pins $name/CLK] -to $output 0
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set_assigned_delay -net -from $output -to $load 0
  }
}

write_timing_model -library_name ${top_module}_$view -cell_name $top_module $out_dir/${top_module}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
}
