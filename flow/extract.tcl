source flow/load.tcl
source flow/corners.tcl
set stage $::env(EXTRACT_STAGE)
load_corners $stage

# The stage after this one keeps most of these wires, and extraction drops
# the router's patches from every wire that it reads, so the layout is
# extracted here and the database is not written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
