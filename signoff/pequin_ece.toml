include = ["signoff/pequin_ece.limits.toml", "signoff/pequin_ece_coverage.toml", "signoff/pequin_ece_crossings.toml"]
design = "designs/pequin_ece.json"
patience = 4

[files]
synth = "build/pequin_ece/synth.v"
odb = "build/pequin_ece/6_final.odb"
gds = "build/pequin_ece/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pequin_ece.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pequin_ece.sdc"]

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
lef = "build/gf_engine/gf_engine.lef"
gds = "build/gf_engine/6_final.gds"
lib = { slow = "build/gf_engine/gf_engine_slow.lib", fast = "build/gf_engine/gf_engine_fast.lib", typical = "build/gf_engine/gf_engine_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the top's own chains are stitched after it; each engine's two chains run from their scan ports to the engine as in the RTL"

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

# REGISTER BENCH
# Every listed register read over all 32 bits, idle and with stripes of both
# classes owing beats, so that the bits the register table does not list are
# seen to read 0; and a core reset at each of twenty offsets around a beat
# that matches no context, after which DROP_COUNT reads its reset value.
[[extra_bench]]
top = "pequin_ece_regs_tb"
files = ["tb/pequin_ece_tb_pkg.sv", "tb/pequin_ece_regs_tb.sv"]
plusargs = ["+test=fields +seed=1", "+test=drop_reset +seed=2"]
