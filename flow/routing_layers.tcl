# ROUTING LAYERS FOR THE GLOBAL ROUTER
# M2 loses most of its tracks to the rails and to pin access, and M3 to the
# vias down to it, so both are derated harder than the stock quarter.
#
# Over a hardened block whose abstract blocks the layers up to the one below
# the level's top routing layer, the global router also takes the top layer
# away (M7 over the engines, which the plan keeps free for the top). A level
# with hardened blocks therefore routes globally up to the next layer, which
# carries only power and is given no capacity for signals, so that M7 keeps
# its tracks over the engines. Detailed routing stops at the top layer of
# the settings (flow/route.tcl).
proc set_global_routing_layers {} {
  global signal_layers clock_layers block_views
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M6 0.20
  if {[llength $block_views]} {
    set tech [ord::get_db_tech]
    set top_layer [$tech findLayer [lindex $signal_layers 1]]
    set power_layer [$tech findRoutingLayer [expr {[$top_layer getRoutingLevel] + 1}]]
    set_routing_layers -signal [lindex $signal_layers 0]-[$power_layer getName] \
      -clock [lindex $clock_layers 0]-[$power_layer getName]
    set_global_routing_layer_adjustment [$power_layer getName] 1.0
  }
}
