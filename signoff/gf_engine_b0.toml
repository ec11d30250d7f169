include = "signoff/gf_engine_b0.limits.toml"
design = "designs/gf_engine.json"

# The ECO is proved against the A0 final netlist less fill and taps
# (make b0_netlist), which holds the scan chains, so equiv compares them too.
[files]
synth = "build/gf_engine_b0/a0.v"
odb = "build/gf_engine_b0/6_final.odb"
gds = "build/gf_engine_b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/gf_engine.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gf_engine.sdc", "eco/b0.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# PORT BUDGETS
# Derived in the design plan, section "Engine port budgets".
[[timing.port]]
name = "word_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in before placement and chains are stitched after it, both in the A0 netlist"

# FROZEN
# The B0 ECO may add, resize and swap cells and legalize them. It routes
# again only the nets whose pins changed, and every other net, the clock
# nets among them, keeps its A0 wires. Placement is kept but for the moved
# cells that the ECO's change report lists.
[frozen]
start = "build/gf_engine/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["_08195_", "_09677_", "_13633_", "_13695_", "_13815_", "_13851_", "_13897_"]
reason = "cells that the ECO resized, legalized beside their old place (moved lines of build/gf_engine_b0/reports/b0_changes.txt, printed by eco/frozen_except.py)"
