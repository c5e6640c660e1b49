name,figure,value
xre,bench_chunk_cycles,4097
xre,bench_chunk_cycles_four_first,4099
xre,bench_chunk_cycles_four_last,4099
xre,cell_area_um2,7372.65
xre,core_area_um2,37320
xre,die_area_um2,38176.5
xre,excepted_endpoints,360
xre,exceptions,10
xre,hold_slack_ns,0.021021
xre,max_delays_ns,10.909
xre,period_ns,0.909
xre,power_mw,65.3946
xre,setup_slack_ns,0.111641
xre,synth_cells,37163
xre,timed_endpoints,46224
xre,wire_length_um,444184
xre_1300,bench_chunk_cycles,4097
xre_1300,bench_chunk_cycles_four_first,4099
xre_1300,bench_chunk_cycles_four_last,4099
xre_1300,cell_area_um2,7372.99
xre_1300,core_area_um2,37320
xre_1300,die_area_um2,38176.5
xre_1300,excepted_endpoints,360
xre_1300,exceptions,10
xre_1300,hold_slack_ns,0.021042
xre_1300,max_delays_ns,10.769
xre_1300,period_ns,0.769
xre_1300,power_mw,77.3673
xre_1300,setup_slack_ns,0.023995
xre_1300,synth_cells,36937
xre_1300,timed_endpoints,46224
xre_1300,wire_length_um,449711
xre_rel15,bench_chunk_cycles,4097
xre_rel15,bench_chunk_cycles_four_first,4099
xre_rel15,bench_chunk_cycles_four_last,4099
xre_rel15,cell_area_um2,7490.37
xre_rel15,core_area_um2,37320
xre_rel15,die_area_um2,38176.5
xre_rel15,excepted_endpoints,360
xre_rel15,exceptions,10
xre_rel15,hold_slack_ns,0.020828
xre_rel15,max_delays_ns,10.909
xre_rel15,period_ns,0.909
xre_rel15,power_mw,65.7516
xre_rel15,setup_slack_ns,0.129328
xre_rel15,synth_cells,37339
xre_rel15,timed_endpoints,46424
xre_rel15,wire_length_um,445635
xre_slots10,bench_chunk_cycles,4097
xre_slots10,bench_chunk_cycles_four_first,4099
xre_slots10,bench_chunk_cycles_four_last,4099
xre_slots10,cell_area_um2,8459.87
xre_slots10,core_area_um2,44761.8
xre_slots10,die_area_um2,45699.2
xre_slots10,excepted_endpoints,360
xre_slots10,exceptions,10
xre_slots10,hold_slack_ns,0.02084
xre_slots10,max_delays_ns,10.909
xre_slots10,period_ns,0.909
xre_slots10,power_mw,71.069
xre_slots10,setup_slack_ns,0.101418
xre_slots10,synth_cells,42674
xre_slots10,timed_endpoints,52640
xre_slots10,wire_length_um,526186
xre_slots10_rel31,bench_chunk_cycles,4097
xre_slots10_rel31,bench_chunk_cycles_four_first,4099
xre_slots10_rel31,bench_chunk_cycles_four_last,4099
xre_slots10_rel31,cell_area_um2,8425.05
xre_slots10_rel31,core_area_um2,44761.8
xre_slots10_rel31,die_area_um2,45699.2
xre_slots10_rel31,excepted_endpoints,360
xre_slots10_rel31,exceptions,10
xre_slots10_rel31,hold_slack_ns,0.020078
xre_slots10_rel31,max_delays_ns,10.909
xre_slots10_rel31,period_ns,0.909
xre_slots10_rel31,power_mw,70.7195
xre_slots10_rel31,setup_slack_ns,0.110479
xre_slots10_rel31,synth_cells,42617
xre_slots10_rel31,timed_endpoints,52660
xre_slots10_rel31,wire_length_um,528626
xre_spares,bench_chunk_cycles,4097
xre_spares,bench_chunk_cycles_four_first,4099
xre_spares,bench_chunk_cycles_four_last,4099
xre_spares,cell_area_um2,7481.01
xre_spares,core_area_um2,37320
xre_spares,die_area_um2,38176.5
xre_spares,excepted_endpoints,360
xre_spares,exceptions,10
xre_spares,hold_slack_ns,0.020167
xre_spares,max_delays_ns,10.909
xre_spares,period_ns,0.909
xre_spares,power_mw,65.8318
xre_spares,setup_slack_ns,0.149542
xre_spares,synth_cells,37302
xre_spares,timed_endpoints,46396
xre_spares,wire_length_um,442513
xre_stop_status,bench_chunk_cycles,4097
xre_stop_status,bench_chunk_cycles_four_first,4099
xre_stop_status,bench_chunk_cycles_four_last,4099
xre_stop_status,cell_area_um2,7481.01
xre_stop_status,core_area_um2,37320
xre_stop_status,die_area_um2,38176.5
xre_stop_status,excepted_endpoints,360
xre_stop_status,exceptions,10
xre_stop_status,hold_slack_ns,0.020256
xre_stop_status,max_delays_ns,10.909
xre_stop_status,period_ns,0.909
xre_stop_status,power_mw,65.8344
xre_stop_status,setup_slack_ns,0.141029
xre_stop_status,synth_cells,37177
xre_stop_status,timed_endpoints,46398
xre_stop_status,wire_length_um,442973
xre_sweep_stop,bench_chunk_cycles,4097
xre_sweep_stop,bench_chunk_cycles_four_first,4099
xre_sweep_stop,bench_chunk_cycles_four_last,4099
xre_sweep_stop,cell_area_um2,7373.76
xre_sweep_stop,core_area_um2,37320
xre_sweep_stop,die_area_um2,38176.5
xre_sweep_stop,excepted_endpoints,360
xre_sweep_stop,exceptions,10
xre_sweep_stop,hold_slack_ns,0.021021
xre_sweep_stop,max_delays_ns,10.909
xre_sweep_stop,period_ns,0.909
xre_sweep_stop,power_mw,65.3947
xre_sweep_stop,setup_slack_ns,0.111645
xre_sweep_stop,synth_cells,37302
xre_sweep_stop,timed_endpoints,46224
xre_sweep_stop,wire_length_um,444460
