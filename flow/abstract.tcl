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
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
}
