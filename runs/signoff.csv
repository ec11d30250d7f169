name,figure,value
gf_engine,bench_beat_latency_cycles,9
gf_engine,bench_ingress_bytes_per_cycle,32
gf_engine,bench_interleaved_bytes_per_cycle,32
gf_engine,bench_lockstep_bytes_per_cycle,27.12
gf_engine,cell_area_um2,1403.6
gf_engine,core_area_um2,3132.6
gf_engine,die_area_um2,3314.44
gf_engine,excepted_endpoints,0
gf_engine,exceptions,2
gf_engine,hold_slack_ns,0.009724
gf_engine,period_ns,0.943
gf_engine,power_mw,33.9408
gf_engine,setup_slack_ns,0.00911
gf_engine,synth_cells,8457
gf_engine,timed_endpoints,5746
gf_engine,wire_length_um,62940.2
gf_engine_b0,bench_beat_latency_cycles,9
gf_engine_b0,bench_ingress_bytes_per_cycle,32
gf_engine_b0,bench_interleaved_bytes_per_cycle,32
gf_engine_b0,bench_lockstep_bytes_per_cycle,27.12
gf_engine_b0,cell_area_um2,1410.54
gf_engine_b0,core_area_um2,3132.6
gf_engine_b0,die_area_um2,3314.44
gf_engine_b0,excepted_endpoints,0
gf_engine_b0,exceptions,2
gf_engine_b0,hold_slack_ns,0.004325
gf_engine_b0,period_ns,0.943
gf_engine_b0,power_mw,33.9564
gf_engine_b0,setup_slack_ns,0.005493
gf_engine_b0,synth_cells,10507
gf_engine_b0,timed_endpoints,5746
gf_engine_b0,wire_length_um,62853.6
pequin_ece,bench_beat_latency_cycles,9
pequin_ece,bench_ingress_bytes_per_cycle,32
pequin_ece,bench_interleaved_bytes_per_cycle,32
pequin_ece,bench_lockstep_bytes_per_cycle,27.12
pequin_ece,cell_area_um2,5628.77
pequin_ece,core_area_um2,27689.3
pequin_ece,die_area_um2,28142.9
pequin_ece,excepted_endpoints,536
pequin_ece,exceptions,10
pequin_ece,hold_slack_ns,0.0093
pequin_ece,max_delays_ns,37.829
pequin_ece,period_ns,0.943
pequin_ece,power_mw,167.68
pequin_ece,setup_slack_ns,-0.002259
pequin_ece,synth_cells,23142
pequin_ece,timed_endpoints,34394
pequin_ece,wire_length_um,374621
pequin_ece_b0,bench_beat_latency_cycles,9
pequin_ece_b0,bench_ingress_bytes_per_cycle,32
pequin_ece_b0,bench_interleaved_bytes_per_cycle,32
pequin_ece_b0,bench_lockstep_bytes_per_cycle,27.12
pequin_ece_b0,cell_area_um2,5781.74
pequin_ece_b0,core_area_um2,27689.3
pequin_ece_b0,die_area_um2,28142.9
pequin_ece_b0,excepted_endpoints,536
pequin_ece_b0,exceptions,10
pequin_ece_b0,hold_slack_ns,0.003854
pequin_ece_b0,max_delays_ns,37.829
pequin_ece_b0,period_ns,0.943
pequin_ece_b0,power_mw,167.913
pequin_ece_b0,setup_slack_ns,0.005044
pequin_ece_b0,synth_cells,34999
pequin_ece_b0,timed_endpoints,34394
pequin_ece_b0,wire_length_um,381426
