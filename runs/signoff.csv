name,figure,value
sucrose_mfnr,bench_latency_cycles,1058
sucrose_mfnr,bench_quads_per_cycle,1
sucrose_mfnr,cell_area_um2,15044.8
sucrose_mfnr,core_area_um2,49726
sucrose_mfnr,die_area_um2,52488
sucrose_mfnr,excepted_endpoints,0
sucrose_mfnr,exceptions,1
sucrose_mfnr,hold_slack_ns,0.006201
sucrose_mfnr,period_ns,1
sucrose_mfnr,power_mw,100.455
sucrose_mfnr,setup_slack_ns,0.006858
sucrose_mfnr,synth_cells,93929
sucrose_mfnr,timed_endpoints,83978
sucrose_mfnr,wire_length_um,615266
