name,figure,value
gf_engine,bench_beat_latency_cycles,9
gf_engine,bench_ingress_bytes_per_cycle,32
gf_engine,bench_interleaved_bytes_per_cycle,32
gf_engine,bench_lockstep_bytes_per_cycle,27.12
gf_engine,cell_area_um2,1402.52
gf_engine,core_area_um2,3132.6
gf_engine,die_area_um2,3314.44
gf_engine,excepted_endpoints,0
gf_engine,exceptions,1
gf_engine,hold_slack_ns,0.009894
gf_engine,period_ns,0.943
gf_engine,power_mw,33.9424
gf_engine,setup_slack_ns,0.004515
gf_engine,synth_cells,8457
gf_engine,timed_endpoints,6895
gf_engine,wire_length_um,63148.4
gf_engine_b0,bench_beat_latency_cycles,9
gf_engine_b0,bench_ingress_bytes_per_cycle,32
gf_engine_b0,bench_interleaved_bytes_per_cycle,32
gf_engine_b0,bench_lockstep_bytes_per_cycle,27.12
gf_engine_b0,cell_area_um2,1411.83
gf_engine_b0,core_area_um2,3132.6
gf_engine_b0,die_area_um2,3314.44
gf_engine_b0,excepted_endpoints,0
gf_engine_b0,exceptions,1
gf_engine_b0,hold_slack_ns,0.002738
gf_engine_b0,period_ns,0.943
gf_engine_b0,power_mw,33.9658
gf_engine_b0,setup_slack_ns,0.004781
gf_engine_b0,synth_cells,10489
gf_engine_b0,timed_endpoints,6895
gf_engine_b0,wire_length_um,63071.8
pequin_ece,bench_beat_latency_cycles,9
pequin_ece,bench_ingress_bytes_per_cycle,32
pequin_ece,bench_interleaved_bytes_per_cycle,32
pequin_ece,bench_lockstep_bytes_per_cycle,27.12
pequin_ece,cell_area_um2,5746.27
pequin_ece,core_area_um2,27689.3
pequin_ece,die_area_um2,28142.9
pequin_ece,excepted_endpoints,16710
pequin_ece,exceptions,10
pequin_ece,hold_slack_ns,0.009471
pequin_ece,max_delays_ns,37.829
pequin_ece,period_ns,0.943
pequin_ece,power_mw,167.783
pequin_ece,setup_slack_ns,0.0032
pequin_ece,synth_cells,23142
pequin_ece,timed_endpoints,42481
pequin_ece,wire_length_um,384608
pequin_ece_b0,bench_beat_latency_cycles,9
pequin_ece_b0,bench_ingress_bytes_per_cycle,32
pequin_ece_b0,bench_interleaved_bytes_per_cycle,32
pequin_ece_b0,bench_lockstep_bytes_per_cycle,27.12
pequin_ece_b0,cell_area_um2,5888.06
pequin_ece_b0,core_area_um2,27689.3
pequin_ece_b0,die_area_um2,28142.9
pequin_ece_b0,excepted_endpoints,16710
pequin_ece_b0,exceptions,10
pequin_ece_b0,hold_slack_ns,0.00138
pequin_ece_b0,max_delays_ns,37.829
pequin_ece_b0,period_ns,0.943
pequin_ece_b0,power_mw,168.056
pequin_ece_b0,setup_slack_ns,0.004147
pequin_ece_b0,synth_cells,36018
pequin_ece_b0,timed_endpoints,42481
pequin_ece_b0,wire_length_um,389571
