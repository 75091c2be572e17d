name,figure,value
mesh_port_unit,bench_cycles,2429
mesh_port_unit,bench_mesh_round_trip_cycles,14
mesh_port_unit,bench_read_requests_per_cycle,0.803
mesh_port_unit,bench_uncontended_request_latency_cycles,7
mesh_port_unit,bench_uncontended_response_latency_cycles,6
mesh_port_unit,bench_uncontended_snoop_latency_cycles,5
mesh_port_unit,bench_write_bytes_per_cycle,64
mesh_port_unit,cell_area_um2,7611.82
mesh_port_unit,core_area_um2,14605.4
mesh_port_unit,die_area_um2,14605.4
mesh_port_unit,excepted_endpoints,0
mesh_port_unit,exceptions,4
mesh_port_unit,hold_slack_ns,0.008375
mesh_port_unit,period_ns,0.941
mesh_port_unit,power_mw,49.753
mesh_port_unit,setup_slack_ns,0.023309
mesh_port_unit,synth_cells,36782
mesh_port_unit,timed_endpoints,54212
mesh_port_unit,wire_length_um,254292
mesh_port_unit_base_r,bench_cycles,2429
mesh_port_unit_base_r,bench_mesh_round_trip_cycles,14
mesh_port_unit_base_r,bench_read_requests_per_cycle,0.803
mesh_port_unit_base_r,bench_uncontended_request_latency_cycles,7
mesh_port_unit_base_r,bench_uncontended_response_latency_cycles,6
mesh_port_unit_base_r,bench_uncontended_snoop_latency_cycles,5
mesh_port_unit_base_r,bench_write_bytes_per_cycle,64
mesh_port_unit_base_r,cell_area_um2,7619.13
mesh_port_unit_base_r,core_area_um2,14605.4
mesh_port_unit_base_r,die_area_um2,14605.4
mesh_port_unit_base_r,excepted_endpoints,0
mesh_port_unit_base_r,exceptions,4
mesh_port_unit_base_r,hold_slack_ns,0.007568
mesh_port_unit_base_r,period_ns,0.941
mesh_port_unit_base_r,power_mw,49.4915
mesh_port_unit_base_r,setup_slack_ns,0.017704
mesh_port_unit_base_r,synth_cells,36782
mesh_port_unit_base_r,timed_endpoints,54212
mesh_port_unit_base_r,wire_length_um,254847
mesh_port_unit_f1125,bench_cycles,2425
mesh_port_unit_f1125,bench_mesh_round_trip_cycles,14
mesh_port_unit_f1125,bench_read_requests_per_cycle,0.803
mesh_port_unit_f1125,bench_uncontended_request_latency_cycles,7
mesh_port_unit_f1125,bench_uncontended_response_latency_cycles,6
mesh_port_unit_f1125,bench_uncontended_snoop_latency_cycles,5
mesh_port_unit_f1125,bench_write_bytes_per_cycle,64
mesh_port_unit_f1125,cell_area_um2,7585.11
mesh_port_unit_f1125,core_area_um2,14605.4
mesh_port_unit_f1125,die_area_um2,14605.4
mesh_port_unit_f1125,excepted_endpoints,0
mesh_port_unit_f1125,exceptions,4
mesh_port_unit_f1125,hold_slack_ns,0.004476
mesh_port_unit_f1125,period_ns,0.888
mesh_port_unit_f1125,power_mw,51.7292
mesh_port_unit_f1125,setup_slack_ns,0.037469
mesh_port_unit_f1125,synth_cells,37188
mesh_port_unit_f1125,timed_endpoints,54212
mesh_port_unit_f1125,wire_length_um,269163
mesh_port_unit_f1125_r,bench_cycles,2425
mesh_port_unit_f1125_r,bench_mesh_round_trip_cycles,14
mesh_port_unit_f1125_r,bench_read_requests_per_cycle,0.803
mesh_port_unit_f1125_r,bench_split_core1_held_beats_on_mesh,16
mesh_port_unit_f1125_r,bench_split_core1_held_idle_1_reader_wait,26
mesh_port_unit_f1125_r,bench_split_core1_held_idle_2_reader_wait,26
mesh_port_unit_f1125_r,bench_split_core1_held_idle_3_reader_wait,26
mesh_port_unit_f1125_r,bench_split_core1_held_idle_4_reader_wait,26
mesh_port_unit_f1125_r,bench_split_core1_held_idle_reader_wait,28
mesh_port_unit_f1125_r,bench_split_core1_held_writes_on_mesh,16
mesh_port_unit_f1125_r,bench_split_core1_held_writes_sent,36
mesh_port_unit_f1125_r,bench_uncontended_request_latency_cycles,7
mesh_port_unit_f1125_r,bench_uncontended_response_latency_cycles,6
mesh_port_unit_f1125_r,bench_uncontended_snoop_latency_cycles,5
mesh_port_unit_f1125_r,bench_write_bytes_per_cycle,64
mesh_port_unit_f1125_r,cell_area_um2,7585.11
mesh_port_unit_f1125_r,core_area_um2,14605.4
mesh_port_unit_f1125_r,die_area_um2,14605.4
mesh_port_unit_f1125_r,excepted_endpoints,0
mesh_port_unit_f1125_r,exceptions,4
mesh_port_unit_f1125_r,hold_slack_ns,0.004476
mesh_port_unit_f1125_r,period_ns,0.888
mesh_port_unit_f1125_r,power_mw,51.7292
mesh_port_unit_f1125_r,setup_slack_ns,0.037469
mesh_port_unit_f1125_r,synth_cells,37188
mesh_port_unit_f1125_r,timed_endpoints,54212
mesh_port_unit_f1125_r,wire_length_um,269163
pair_slice,bench_cycles,2429
pair_slice,bench_mesh_round_trip_cycles,14
pair_slice,bench_read_requests_per_cycle,0.803
pair_slice,bench_uncontended_request_latency_cycles,7
pair_slice,bench_uncontended_response_latency_cycles,6
pair_slice,bench_uncontended_snoop_latency_cycles,5
pair_slice,bench_write_bytes_per_cycle,64
pair_slice,cell_area_um2,3398.86
pair_slice,core_area_um2,7770.12
pair_slice,die_area_um2,7770.12
pair_slice,excepted_endpoints,0
pair_slice,exceptions,4
pair_slice,hold_slack_ns,0.007335
pair_slice,period_ns,0.941
pair_slice,power_mw,44.1477
pair_slice,setup_slack_ns,0.052207
pair_slice,synth_cells,15396
pair_slice,timed_endpoints,23624
pair_slice,wire_length_um,159789
pair_slice_base_r,bench_cycles,2429
pair_slice_base_r,bench_mesh_round_trip_cycles,14
pair_slice_base_r,bench_read_requests_per_cycle,0.803
pair_slice_base_r,bench_uncontended_request_latency_cycles,7
pair_slice_base_r,bench_uncontended_response_latency_cycles,6
pair_slice_base_r,bench_uncontended_snoop_latency_cycles,5
pair_slice_base_r,bench_write_bytes_per_cycle,64
pair_slice_base_r,cell_area_um2,3540.16
pair_slice_base_r,core_area_um2,7770.12
pair_slice_base_r,die_area_um2,7770.12
pair_slice_base_r,excepted_endpoints,0
pair_slice_base_r,exceptions,4
pair_slice_base_r,hold_slack_ns,0.00761
pair_slice_base_r,period_ns,0.941
pair_slice_base_r,power_mw,44.2479
pair_slice_base_r,setup_slack_ns,0.03174
pair_slice_base_r,synth_cells,16400
pair_slice_base_r,timed_endpoints,24044
pair_slice_base_r,wire_length_um,164619
pair_slice_eco_a,bench_cycles,2425
pair_slice_eco_a,bench_mesh_round_trip_cycles,14
pair_slice_eco_a,bench_read_requests_per_cycle,0.803
pair_slice_eco_a,bench_uncontended_request_latency_cycles,7
pair_slice_eco_a,bench_uncontended_response_latency_cycles,6
pair_slice_eco_a,bench_uncontended_snoop_latency_cycles,5
pair_slice_eco_a,bench_write_bytes_per_cycle,64
pair_slice_eco_a,cell_area_um2,3413.19
pair_slice_eco_a,core_area_um2,7770.12
pair_slice_eco_a,die_area_um2,7770.12
pair_slice_eco_a,excepted_endpoints,0
pair_slice_eco_a,exceptions,4
pair_slice_eco_a,hold_slack_ns,0.007898
pair_slice_eco_a,period_ns,0.941
pair_slice_eco_a,power_mw,44.1289
pair_slice_eco_a,setup_slack_ns,0.035115
pair_slice_eco_a,synth_cells,15394
pair_slice_eco_a,timed_endpoints,23624
pair_slice_eco_a,wire_length_um,161099
pair_slice_eco_ac,bench_cycles,2425
pair_slice_eco_ac,bench_mesh_round_trip_cycles,14
pair_slice_eco_ac,bench_read_requests_per_cycle,0.803
pair_slice_eco_ac,bench_uncontended_request_latency_cycles,7
pair_slice_eco_ac,bench_uncontended_response_latency_cycles,6
pair_slice_eco_ac,bench_uncontended_snoop_latency_cycles,5
pair_slice_eco_ac,bench_write_bytes_per_cycle,64
pair_slice_eco_ac,cell_area_um2,3429.65
pair_slice_eco_ac,core_area_um2,7770.12
pair_slice_eco_ac,die_area_um2,7770.12
pair_slice_eco_ac,excepted_endpoints,0
pair_slice_eco_ac,exceptions,4
pair_slice_eco_ac,hold_slack_ns,0.007854
pair_slice_eco_ac,period_ns,0.941
pair_slice_eco_ac,power_mw,44.1673
pair_slice_eco_ac,setup_slack_ns,0.033229
pair_slice_eco_ac,synth_cells,15411
pair_slice_eco_ac,timed_endpoints,23628
pair_slice_eco_ac,wire_length_um,162145
pair_slice_eco_c,bench_cycles,2429
pair_slice_eco_c,bench_mesh_round_trip_cycles,14
pair_slice_eco_c,bench_read_requests_per_cycle,0.803
pair_slice_eco_c,bench_uncontended_request_latency_cycles,7
pair_slice_eco_c,bench_uncontended_response_latency_cycles,6
pair_slice_eco_c,bench_uncontended_snoop_latency_cycles,5
pair_slice_eco_c,bench_write_bytes_per_cycle,64
pair_slice_eco_c,cell_area_um2,3412.16
pair_slice_eco_c,core_area_um2,7770.12
pair_slice_eco_c,die_area_um2,7770.12
pair_slice_eco_c,excepted_endpoints,0
pair_slice_eco_c,exceptions,4
pair_slice_eco_c,hold_slack_ns,0.008116
pair_slice_eco_c,period_ns,0.941
pair_slice_eco_c,power_mw,44.1826
pair_slice_eco_c,setup_slack_ns,0.052705
pair_slice_eco_c,synth_cells,15403
pair_slice_eco_c,timed_endpoints,23628
pair_slice_eco_c,wire_length_um,160881
pair_slice_f1125,bench_cycles,2425
pair_slice_f1125,bench_mesh_round_trip_cycles,14
pair_slice_f1125,bench_read_requests_per_cycle,0.803
pair_slice_f1125,bench_uncontended_request_latency_cycles,7
pair_slice_f1125,bench_uncontended_response_latency_cycles,6
pair_slice_f1125,bench_uncontended_snoop_latency_cycles,5
pair_slice_f1125,bench_write_bytes_per_cycle,64
pair_slice_f1125,cell_area_um2,3444.67
pair_slice_f1125,core_area_um2,7770.12
pair_slice_f1125,die_area_um2,7770.12
pair_slice_f1125,excepted_endpoints,0
pair_slice_f1125,exceptions,4
pair_slice_f1125,hold_slack_ns,0.000267
pair_slice_f1125,period_ns,0.888
pair_slice_f1125,power_mw,45.8541
pair_slice_f1125,setup_slack_ns,0.035335
pair_slice_f1125,synth_cells,15545
pair_slice_f1125,timed_endpoints,23628
pair_slice_f1125,wire_length_um,159359
pair_slice_f1125_r,bench_cycles,2425
pair_slice_f1125_r,bench_mesh_round_trip_cycles,14
pair_slice_f1125_r,bench_read_requests_per_cycle,0.803
pair_slice_f1125_r,bench_split_core1_held_beats_on_mesh,16
pair_slice_f1125_r,bench_split_core1_held_idle_1_reader_wait,26
pair_slice_f1125_r,bench_split_core1_held_idle_2_reader_wait,26
pair_slice_f1125_r,bench_split_core1_held_idle_3_reader_wait,26
pair_slice_f1125_r,bench_split_core1_held_idle_4_reader_wait,26
pair_slice_f1125_r,bench_split_core1_held_idle_reader_wait,28
pair_slice_f1125_r,bench_split_core1_held_writes_on_mesh,16
pair_slice_f1125_r,bench_split_core1_held_writes_sent,36
pair_slice_f1125_r,bench_uncontended_request_latency_cycles,7
pair_slice_f1125_r,bench_uncontended_response_latency_cycles,6
pair_slice_f1125_r,bench_uncontended_snoop_latency_cycles,5
pair_slice_f1125_r,bench_write_bytes_per_cycle,64
pair_slice_f1125_r,cell_area_um2,3571.52
pair_slice_f1125_r,core_area_um2,7770.12
pair_slice_f1125_r,die_area_um2,7770.12
pair_slice_f1125_r,excepted_endpoints,0
pair_slice_f1125_r,exceptions,4
pair_slice_f1125_r,hold_slack_ns,0.004936
pair_slice_f1125_r,period_ns,0.888
pair_slice_f1125_r,power_mw,46.0506
pair_slice_f1125_r,setup_slack_ns,0.027837
pair_slice_f1125_r,synth_cells,16284
pair_slice_f1125_r,timed_endpoints,24076
pair_slice_f1125_r,wire_length_um,161294
zingel_cds,bench_cycles,2429
zingel_cds,bench_mesh_round_trip_cycles,14
zingel_cds,bench_read_requests_per_cycle,0.803
zingel_cds,bench_uncontended_request_latency_cycles,7
zingel_cds,bench_uncontended_response_latency_cycles,6
zingel_cds,bench_uncontended_snoop_latency_cycles,5
zingel_cds,bench_write_bytes_per_cycle,64
zingel_cds,cell_area_um2,1641.08
zingel_cds,core_area_um2,55927.4
zingel_cds,die_area_um2,55927.4
zingel_cds,excepted_endpoints,88
zingel_cds,exceptions,16
zingel_cds,hold_slack_ns,0.008193
zingel_cds,max_delays_ns,0.941
zingel_cds,period_ns,0.941
zingel_cds,power_mw,234.859
zingel_cds,setup_slack_ns,0.019204
zingel_cds,synth_cells,4795
zingel_cds,timed_endpoints,24867
zingel_cds,wire_length_um,158112
zingel_cds_base_r,bench_cycles,2429
zingel_cds_base_r,bench_mesh_round_trip_cycles,14
zingel_cds_base_r,bench_read_requests_per_cycle,0.803
zingel_cds_base_r,bench_uncontended_request_latency_cycles,7
zingel_cds_base_r,bench_uncontended_response_latency_cycles,6
zingel_cds_base_r,bench_uncontended_snoop_latency_cycles,5
zingel_cds_base_r,bench_write_bytes_per_cycle,64
zingel_cds_base_r,cell_area_um2,1719.64
zingel_cds_base_r,core_area_um2,55927.4
zingel_cds_base_r,die_area_um2,55927.4
zingel_cds_base_r,excepted_endpoints,80
zingel_cds_base_r,exceptions,16
zingel_cds_base_r,hold_slack_ns,0.008206
zingel_cds_base_r,max_delays_ns,0.941
zingel_cds_base_r,period_ns,0.941
zingel_cds_base_r,power_mw,235.046
zingel_cds_base_r,setup_slack_ns,0.032409
zingel_cds_base_r,synth_cells,4835
zingel_cds_base_r,timed_endpoints,24883
zingel_cds_base_r,wire_length_um,159585
zingel_cds_eco_abc,bench_cycles,2425
zingel_cds_eco_abc,bench_mesh_round_trip_cycles,14
zingel_cds_eco_abc,bench_read_requests_per_cycle,0.803
zingel_cds_eco_abc,bench_uncontended_request_latency_cycles,7
zingel_cds_eco_abc,bench_uncontended_response_latency_cycles,6
zingel_cds_eco_abc,bench_uncontended_snoop_latency_cycles,5
zingel_cds_eco_abc,bench_write_bytes_per_cycle,64
zingel_cds_eco_abc,cell_area_um2,1646.45
zingel_cds_eco_abc,core_area_um2,55927.4
zingel_cds_eco_abc,die_area_um2,55927.4
zingel_cds_eco_abc,excepted_endpoints,88
zingel_cds_eco_abc,exceptions,16
zingel_cds_eco_abc,hold_slack_ns,0.00818
zingel_cds_eco_abc,max_delays_ns,0.941
zingel_cds_eco_abc,period_ns,0.941
zingel_cds_eco_abc,power_mw,234.947
zingel_cds_eco_abc,setup_slack_ns,0.015123
zingel_cds_eco_abc,synth_cells,4826
zingel_cds_eco_abc,timed_endpoints,24887
zingel_cds_eco_abc,wire_length_um,159488
zingel_cds_eco_b,bench_cycles,2425
zingel_cds_eco_b,bench_mesh_round_trip_cycles,14
zingel_cds_eco_b,bench_read_requests_per_cycle,0.803
zingel_cds_eco_b,bench_uncontended_request_latency_cycles,7
zingel_cds_eco_b,bench_uncontended_response_latency_cycles,6
zingel_cds_eco_b,bench_uncontended_snoop_latency_cycles,5
zingel_cds_eco_b,bench_write_bytes_per_cycle,64
zingel_cds_eco_b,cell_area_um2,1646.45
zingel_cds_eco_b,core_area_um2,55927.4
zingel_cds_eco_b,die_area_um2,55927.4
zingel_cds_eco_b,excepted_endpoints,88
zingel_cds_eco_b,exceptions,16
zingel_cds_eco_b,hold_slack_ns,0.00818
zingel_cds_eco_b,max_delays_ns,0.941
zingel_cds_eco_b,period_ns,0.941
zingel_cds_eco_b,power_mw,234.794
zingel_cds_eco_b,setup_slack_ns,0.015123
zingel_cds_eco_b,synth_cells,4826
zingel_cds_eco_b,timed_endpoints,24887
zingel_cds_eco_b,wire_length_um,159488
zingel_cds_eco_c,bench_cycles,2429
zingel_cds_eco_c,bench_mesh_round_trip_cycles,14
zingel_cds_eco_c,bench_read_requests_per_cycle,0.803
zingel_cds_eco_c,bench_uncontended_request_latency_cycles,7
zingel_cds_eco_c,bench_uncontended_response_latency_cycles,6
zingel_cds_eco_c,bench_uncontended_snoop_latency_cycles,5
zingel_cds_eco_c,bench_write_bytes_per_cycle,64
zingel_cds_eco_c,cell_area_um2,1641.08
zingel_cds_eco_c,core_area_um2,55927.4
zingel_cds_eco_c,die_area_um2,55927.4
zingel_cds_eco_c,excepted_endpoints,88
zingel_cds_eco_c,exceptions,16
zingel_cds_eco_c,hold_slack_ns,0.008193
zingel_cds_eco_c,max_delays_ns,0.941
zingel_cds_eco_c,period_ns,0.941
zingel_cds_eco_c,power_mw,234.998
zingel_cds_eco_c,setup_slack_ns,0.019204
zingel_cds_eco_c,synth_cells,4795
zingel_cds_eco_c,timed_endpoints,24867
zingel_cds_eco_c,wire_length_um,158112
zingel_cds_f1125,bench_cycles,2425
zingel_cds_f1125,bench_mesh_round_trip_cycles,14
zingel_cds_f1125,bench_read_requests_per_cycle,0.803
zingel_cds_f1125,bench_uncontended_request_latency_cycles,7
zingel_cds_f1125,bench_uncontended_response_latency_cycles,6
zingel_cds_f1125,bench_uncontended_snoop_latency_cycles,5
zingel_cds_f1125,bench_write_bytes_per_cycle,64
zingel_cds_f1125,cell_area_um2,1704.72
zingel_cds_f1125,core_area_um2,55927.4
zingel_cds_f1125,die_area_um2,55927.4
zingel_cds_f1125,excepted_endpoints,88
zingel_cds_f1125,exceptions,16
zingel_cds_f1125,hold_slack_ns,0.010449
zingel_cds_f1125,max_delays_ns,0.888
zingel_cds_f1125,period_ns,0.888
zingel_cds_f1125,power_mw,244.283
zingel_cds_f1125,setup_slack_ns,0.017605
zingel_cds_f1125,synth_cells,4820
zingel_cds_f1125,timed_endpoints,24887
zingel_cds_f1125,wire_length_um,159312
zingel_cds_f1125_r,bench_cycles,2425
zingel_cds_f1125_r,bench_mesh_round_trip_cycles,14
zingel_cds_f1125_r,bench_read_requests_per_cycle,0.803
zingel_cds_f1125_r,bench_split_core1_held_beats_on_mesh,16
zingel_cds_f1125_r,bench_split_core1_held_idle_1_reader_wait,26
zingel_cds_f1125_r,bench_split_core1_held_idle_2_reader_wait,26
zingel_cds_f1125_r,bench_split_core1_held_idle_3_reader_wait,26
zingel_cds_f1125_r,bench_split_core1_held_idle_4_reader_wait,26
zingel_cds_f1125_r,bench_split_core1_held_idle_reader_wait,28
zingel_cds_f1125_r,bench_split_core1_held_writes_on_mesh,16
zingel_cds_f1125_r,bench_split_core1_held_writes_sent,36
zingel_cds_f1125_r,bench_uncontended_request_latency_cycles,7
zingel_cds_f1125_r,bench_uncontended_response_latency_cycles,6
zingel_cds_f1125_r,bench_uncontended_snoop_latency_cycles,5
zingel_cds_f1125_r,bench_write_bytes_per_cycle,64
zingel_cds_f1125_r,cell_area_um2,1727.13
zingel_cds_f1125_r,core_area_um2,55927.4
zingel_cds_f1125_r,die_area_um2,55927.4
zingel_cds_f1125_r,excepted_endpoints,80
zingel_cds_f1125_r,exceptions,16
zingel_cds_f1125_r,hold_slack_ns,0.009761
zingel_cds_f1125_r,max_delays_ns,0.888
zingel_cds_f1125_r,period_ns,0.888
zingel_cds_f1125_r,power_mw,244.941
zingel_cds_f1125_r,setup_slack_ns,0.021402
zingel_cds_f1125_r,synth_cells,4850
zingel_cds_f1125_r,timed_endpoints,24903
zingel_cds_f1125_r,wire_length_um,160302
