name,figure,value
khanka_dve,bench_cycles,33310
khanka_dve,bench_hit_pixels_per_cycle,1
khanka_dve,bench_pixels_per_cycle,0.4919
khanka_dve,cell_area_um2,534999
khanka_dve,core_area_um2,1.62212e+06
khanka_dve,die_area_um2,1.68211e+06
khanka_dve,excepted_endpoints,9236
khanka_dve,exceptions,18
khanka_dve,hold_slack_ns,0.112705
khanka_dve,max_delays_ns,37.1428
khanka_dve,period_ns,7.1428
khanka_dve,power_mw,44.2239
khanka_dve,setup_slack_ns,0.373449
khanka_dve,synth_cells,30614
khanka_dve,timed_endpoints,21332
khanka_dve,wire_length_um,1.72743e+06
