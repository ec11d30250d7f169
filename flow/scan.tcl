source flow/load.tcl
load_checkpoint floorplan

# SCAN FLOPS
# Each plain flop becomes a mux-scan flop of the same threshold and QN
# polarity, under the same name. SI loops back to the flop's own QN until the
# chains are stitched by location after placement, which adds no tie cells
# and leaves no constant net of a thousand loads for repair_design.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left_out {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $plain_flop} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $master ne $scan_flop} {
      lappend left_out "[$inst getName] $master"
    }
    continue
  }

  set name [$inst getName]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
  }
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# REPORT
set report [open $out_dir/reports/scan.txt w]
puts $report "scan flops: $swapped ($scan_flop)"
puts $report "left out: [llength $left_out]"
foreach line [lsort $left_out] {
  puts $report "  $line"
}
close $report
puts "scan: $swapped flops swapped, [llength $left_out] left out"

write_db $out_dir/scan.odb
