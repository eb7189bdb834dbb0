name,figure,value
eqp,bench_burst_cycles_8psk,4327
eqp,bench_frame_bursts,256
eqp,bench_missed_deadlines,0
eqp,bench_virus_from_ns,42744.3
eqp,bench_virus_to_ns,752228
eqp,cell_area_um2,1.93921e+06
eqp,core_area_um2,4.32919e+06
eqp,die_area_um2,4.44864e+06
eqp,excepted_endpoints,10052
eqp,exceptions,16
eqp,hold_slack_ns,0.02481
eqp,max_delays_ns,8.547
eqp,period_ns,8.547
eqp,power_mw,88.9051
eqp,setup_slack_ns,-0.690683
eqp,synth_cells,73108
eqp,timed_endpoints,100290
eqp,wire_length_um,8.28502e+06
