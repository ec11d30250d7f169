# SYNTHESIS
set top_module gf_engine
set rtl_files {rtl/gf_engine.sv rtl/bank_ram.sv rtl/clock_gate.sv}
set block_netlists {}
set block_views {}
set clock_period_ps 943

# FLOORPLAN
set die_area {0 0 55.296 59.940}
set core_area {0.540 1.080 54.756 58.860}
set utilization_range {0.70 0.74}
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# M6 is the engine's own only over the middle pair of banks, where M1 to M4
# are the banks' and M6 is the one horizontal layer between the two logic
# columns. Elsewhere the engine leaves M6, apart from its supply straps, to
# the top, which otherwise has no horizontal layer over the engines: with
# all of M6 taken, the channels beside the hub overflowed by over 12,000
# tracks (run record top-channel-fix). The band reaches 1.08 um beyond the
# banks on every side (x0 y0 x1 y1 in um). With no M6 at all, the engine's
# own global route overflowed by 3,450 tracks over the bank row; with this
# band it has none.
set shared_layer M6
set shared_layer_band {18.186 6.504 37.076 42.264}

# Banks in one row. R0 has its pins on the west edge and MY on the east, so
# each pair faces a logic column (10.34 um) and the middle two stand back to
# back. The row is raised 24 nm off the row grid, which puts every data and
# address pin on an M4 track. Every pin edge lies between two M5 tracks, so a
# bank moves only by multiples of 48 nm. With an M5 track centred on its pins
# the router found no way into some of them (DRT-0255).
set macro_places {
  fakeregfile_128x64 {
    {0.564  7.584 MY}
    {19.266 7.584 R0}
    {27.636 7.584 MY}
    {46.338 7.584 R0}
  }
}
set macro_halo 0.540
set hold_strip_width 1.080              ;# free sites beside each pin edge

# Word link and clock from the north channel, drain from the south. The 267
# south pins need 51.3 um at four tracks, so both edges are used to 1.5 um
# from the corners.
set pin_layers {M4 M5}
set pin_spacing_tracks 4
set pin_sides {
  north 1.5 53.8 {clk rst_n scan_en scan_in* scan_out* word_*}
  south 1.5 53.8 {drain_*}
}

# POWER GRID
set supply_pin_layer M6
set grid_rails {M1 0.018 M2 0.018}
# The M5 straps start 3.234 um in. Beside each bank's pin edge (8.92, 19.27,
# 36.00 and 46.34 um) the nearest pair then stands at least 2.28 um off in
# the logic column and 0.58 um off over the bank. In the columns, nearer
# pairs and their via stacks left the router no way into the pins (DRT-0255).
set grid_straps {
  {M5 0.120 0.072 4.320 3.234}
  {M6 0.288 0.096 5.400 1.350}
}
set grid_connects {{{M1 M2}} {{M2 M5}} {{M5 M6}}}
set macro_connects {
  fakeregfile_128x64 {{{M4 M5}}}
}

# PLACEMENT
set unstitched_scan_outputs {scan_out\[*\]}
set placement_density 0.70

# CLOCK TREE
# Memories hung on the tree by hand: clock pins and lead in ps.
set early_sinks {
  fakeregfile_128x64 {{rclk wclk} 50}
}

# GLOBAL ROUTE
# M5 beside each bank's pin edge at half its tracks (layers and share taken
# away). A region adjustment of M3 gave that layer 3.9 million tracks.
set pin_edge_adjustment {M5 0.50}

# B0 ECO
# The B0 repair and split work to the B0 limit itself on the extraction,
# and the Vt swaps that follow keep 3% off it. With the margins of 10% and
# 5%, the repair rerouted 573 nets and the split 12 more, and both routes
# held markers at bank 0's pin edge to the last iteration, where nets ran
# down from the held words north of the bank (run record
# engine-b0-pin-edge). With none, 140 nets and one split route clean.
set b0_slew_margin 0
set b0_split_margin 0
