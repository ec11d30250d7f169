source flow/load.tcl
source flow/corners.tcl
load_corners $::env(FINISH_INPUT)

# FILL
# Decaps go into the gaps first, then plain fillers close the rows.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# EXTRACTION
set reports $out_dir/reports
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_power.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_session_constraints

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 -scenes $slow_corner > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 -scenes $fast_corner > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
set summary [open $reports/final_summary.txt w]
write_stage_summary $summary
write_clock_summary $summary
close $summary
if {[llength $block_views]} {
  source flow/reports.tcl
  write_clock_regions $reports/final_clock_regions.txt
}
report_wns
report_tns

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/final.png
