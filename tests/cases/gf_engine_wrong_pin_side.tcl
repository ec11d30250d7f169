# The engine's settings with the word link moved to the east edge, which the
# floorplan check must refuse.
source flow/settings/gf_engine.tcl
set pin_sides {
  north 3 60 {clk rst_n scan_en scan_in* scan_out*}
  east  3 57 {word_*}
  south 3 60 {drain_*}
}
