name,figure,value
dre_bank,bench_burst_desc_per_cycle,1
dre_bank,bench_data_latency_max,10
dre_bank,bench_desc_per_cycle,1
dre_bank,bench_single_ring_desc_per_cycle,1
dre_bank,bench_snoop_latency_max,7
dre_bank,cell_area_um2,4987.92
dre_bank,core_area_um2,21422
dre_bank,die_area_um2,21621.2
dre_bank,excepted_endpoints,0
dre_bank,exceptions,2
dre_bank,hold_slack_ns,0.007914
dre_bank,period_ns,1.111
dre_bank,power_mw,45.8728
dre_bank,setup_slack_ns,0.009526
dre_bank,synth_cells,28759
dre_bank,timed_endpoints,24780
dre_bank,wire_length_um,425188
dre_ring,bench_burst_desc_per_cycle,1
dre_ring,bench_data_latency_max,10
dre_ring,bench_desc_per_cycle,1
dre_ring,bench_single_ring_desc_per_cycle,1
dre_ring,bench_snoop_latency_max,7
dre_ring,cell_area_um2,4912.9
dre_ring,core_area_um2,10868
dre_ring,die_area_um2,10980
dre_ring,excepted_endpoints,0
dre_ring,exceptions,2
dre_ring,hold_slack_ns,0.00668
dre_ring,period_ns,1.111
dre_ring,power_mw,34.478
dre_ring,setup_slack_ns,0.005559
dre_ring,synth_cells,28798
dre_ring,timed_endpoints,24908
dre_ring,wire_length_um,252750
manta_dre,bench_burst_desc_per_cycle,1
manta_dre,bench_data_latency_max,10
manta_dre,bench_desc_per_cycle,1
manta_dre,bench_single_ring_desc_per_cycle,1
manta_dre,bench_snoop_latency_max,7
manta_dre,cell_area_um2,4492.75
manta_dre,core_area_um2,144784
manta_dre,die_area_um2,146557
manta_dre,die_aspect_ratio,2.04294
manta_dre,excepted_endpoints,610
manta_dre,exceptions,13
manta_dre,hold_slack_ns,0.004819
manta_dre,max_delays_ns,11.111
manta_dre,period_ns,1.111
manta_dre,power_mw,226.425
manta_dre,setup_slack_ns,0.007082
manta_dre,synth_cells,16200
manta_dre,timed_endpoints,25626
manta_dre,wire_length_um,1.11195e+06
manta_dre_revb,bench_burst_desc_per_cycle,1
manta_dre_revb,bench_data_latency_max,10
manta_dre_revb,bench_desc_per_cycle,1
manta_dre_revb,bench_single_ring_desc_per_cycle,1
manta_dre_revb,bench_snoop_latency_max,7
manta_dre_revb,cell_area_um2,4269.02
manta_dre_revb,core_area_um2,143602
manta_dre_revb,die_area_um2,145375
manta_dre_revb,die_aspect_ratio,2.05955
manta_dre_revb,excepted_endpoints,478
manta_dre_revb,exceptions,13
manta_dre_revb,hold_slack_ns,0.003059
manta_dre_revb,max_delays_ns,11.111
manta_dre_revb,period_ns,1.111
manta_dre_revb,power_mw,224.91
manta_dre_revb,setup_slack_ns,-0.047695
manta_dre_revb,synth_cells,14732
manta_dre_revb,timed_endpoints,24634
manta_dre_revb,wire_length_um,1.11772e+06
