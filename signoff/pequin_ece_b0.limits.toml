kind = "block"
kit = "asap7"
cells = 44000                      # top level's own logic, twice its estimate of 22,000

[limits]
ir_drop_pct = 2.0                  # 3% per rail, shared as 2.0% top and 1.0% engine

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.0   # estimate
macro_mw.fakeram_256x64 = 1.8      # estimate

[timing]
max_slew_ns = 0.090                # B0 stepping; A0 0.120

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]    # B0 stepping; A0 [0.005, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# PORTS
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["desc_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_ingress_bytes_per_cycle"   # steady state of the 16+4 workload, E x 8 with E = 4
min = 32.0

[[goal]]
figure = "bench_beat_latency_cycles"       # port to banks, no contention
max = 9

[[goal]]
figure = "die_area_um2"                    # outline at the starting 52%: 14,406 um2 of cells and macros at RTL freeze, 4:1 core, 0.54 um margin
max = 28200

[[goal]]
figure = "bench_interleaved_bytes_per_cycle"  # FIGURE interleaved_bytes_per_cycle: beat b of every fragment before beat b + 1, same bar as the workload
min = 32.0

[[goal]]
figure = "die_area_um2"                    # outline at the starting 52%: 14,406 um2 of cells and macros at RTL freeze, 4:1 core, 0.54 um margin
max = 28200
