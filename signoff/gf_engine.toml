include = "signoff/gf_engine.limits.toml"
design = "designs/gf_engine.json"

[files]
synth = "build/gf_engine/synth.v"
odb = "build/gf_engine/6_final.odb"
gds = "build/gf_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/gf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gf_engine.sdc"]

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
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"

# ENGINE BENCH
# Directed runs at the engine's own ports for the cases that the hub never
# makes: a drain request meeting a word of its own slot, word_hold, and a
# reset with requests queued.
[[extra_bench]]
top = "gf_engine_tb"
files = ["tb/gf_engine_tb.sv"]
plusargs = ["+test=interlock +seed=1", "+test=hold +seed=2", "+test=reset +seed=3"]

# Held lanes: a lane's next word of its slot and beat at every distance
# that the word link allows, offset-by-offset stripes with a drain beside
# them, tags of the other slot, a reuse after release, a reset in mid-traffic,
# and drain requests meeting hit words of their own offset.
[[extra_bench]]
top = "gf_engine_held_tb"
files = ["tb/gf_engine_held_tb.sv"]
plusargs = ["+test=distance +seed=1", "+test=interleaved +seed=2", "+test=slots +seed=3",
            "+test=reset +seed=4", "+test=interlock +seed=5", "+test=hold +seed=6"]
