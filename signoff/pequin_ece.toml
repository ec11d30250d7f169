include = ["signoff/pequin_ece.limits.toml", "signoff/pequin_ece_coverage.toml"]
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
reason = "scan flops are swapped in before placement and chains are stitched after it"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain by reset_sync"

# GOALS
# The interleaved fragment order is held to the same bar as the workload.
[[goal]]
figure = "bench_interleaved_bytes_per_cycle"
min = 32.0
