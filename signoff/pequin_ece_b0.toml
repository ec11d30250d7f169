include = ["signoff/pequin_ece_b0.limits.toml", "signoff/pequin_ece_coverage.toml", "signoff/pequin_ece_crossings.toml"]
design = "designs/pequin_ece.json"
patience = 4

# The ECO is proved against the A0 final netlist less fill and taps
# (make b0_netlist), which holds the scan chains, so equiv compares them too.
[files]
synth = "build/pequin_ece_b0/a0.v"
odb = "build/pequin_ece_b0/6_final.odb"
gds = "build/pequin_ece_b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pequin_ece.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pequin_ece.sdc", "eco/b0.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "gf_engine"
lef = "build/gf_engine_b0/gf_engine.lef"
gds = "build/gf_engine_b0/6_final.gds"
lib = { slow = "build/gf_engine_b0/gf_engine_slow.lib", fast = "build/gf_engine_b0/gf_engine_fast.lib", typical = "build/gf_engine_b0/gf_engine_typical.lib" }
report = "build/signoff/gf_engine_b0/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in before placement and chains are stitched after it, both in the A0 netlist; each engine's scan inputs are fed by a head of top flops"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "bits 31:26 of the completion word are 0 (interface specification, section Egress and completions)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are 32-bit and address bits 1:0 are ignored (interface specification, section Registers)"

[[allow]]
what = "constant_output"
names = ["ing_credit_engine[2]"]
reason = "the port is sized for up to five engines, and with four the engine index never reaches 4"

# FROZEN
# The B0 ECO may add, resize and swap cells and legalize them, and routes
# every signal net again, so logic is kept but not placement or wires.
[frozen]
start = "build/pequin_ece/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
