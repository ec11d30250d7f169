source flow/load.tcl

# One session a mode, because the SDC reads SIGNOFF_MODE.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
load_checkpoint 6_final
read_spef $out_dir/6_final.spef

# The port budgets count from the registers' mean arrival on the extracted
# layout, so the constraints are read again once the SPEF is in.
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $out_dir/handoff/${top_module}_$mode.sdc
