source flow/load.tcl
source flow/corners.tcl
load_corners global_route

# DETAILED ROUTE
# The guides come with the global route's database. The kit's technology
# LEF has no antenna rules, so check_antennas stands for antenna repair.
set reports $out_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "the global route's database holds no guides"
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out_dir/route.odb
