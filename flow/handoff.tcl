source flow/load.tcl

# One session a mode, because the SDC reads SIGNOFF_MODE.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
load_checkpoint 6_final
read_spef $out_dir/6_final.spef
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/handoff/${top_module}_$mode.sdc
