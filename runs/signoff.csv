name,figure,value
khanka_dve,bench_cycles,33310
khanka_dve,bench_hit_pixels_per_cycle,1
khanka_dve,bench_pixels_per_cycle,0.4919
khanka_dve,cell_area_um2,534996
khanka_dve,core_area_um2,1.24167e+06
khanka_dve,die_area_um2,1.29631e+06
khanka_dve,excepted_endpoints,18060
khanka_dve,exceptions,26
khanka_dve,hold_slack_ns,0.074936
khanka_dve,max_delays_ns,36.734
khanka_dve,period_ns,6.734
khanka_dve,power_mw,28.5461
khanka_dve,setup_slack_ns,0.404469
khanka_dve,synth_cells,27220
khanka_dve,timed_endpoints,33470
khanka_dve,wire_length_um,1.64153e+06
khanka_dve_field_overrun,bench_cycles,33310
khanka_dve_field_overrun,bench_hit_pixels_per_cycle,1
khanka_dve_field_overrun,bench_pixels_per_cycle,0.4919
khanka_dve_field_overrun,cell_area_um2,535226
khanka_dve_field_overrun,core_area_um2,1.62212e+06
khanka_dve_field_overrun,die_area_um2,1.68211e+06
khanka_dve_field_overrun,excepted_endpoints,9242
khanka_dve_field_overrun,exceptions,18
khanka_dve_field_overrun,hold_slack_ns,0.112701
khanka_dve_field_overrun,max_delays_ns,37.1428
khanka_dve_field_overrun,period_ns,7.1428
khanka_dve_field_overrun,power_mw,44.2325
khanka_dve_field_overrun,setup_slack_ns,0.373448
khanka_dve_field_overrun,synth_cells,30534
khanka_dve_field_overrun,timed_endpoints,21338
khanka_dve_field_overrun,wire_length_um,1.72971e+06
khanka_dve_gate_test_enable,bench_cycles,33310
khanka_dve_gate_test_enable,bench_hit_pixels_per_cycle,1
khanka_dve_gate_test_enable,bench_pixels_per_cycle,0.4919
khanka_dve_gate_test_enable,cell_area_um2,521170
khanka_dve_gate_test_enable,core_area_um2,1.2207e+06
khanka_dve_gate_test_enable,die_area_um2,1.27279e+06
khanka_dve_gate_test_enable,excepted_endpoints,17576
khanka_dve_gate_test_enable,exceptions,26
khanka_dve_gate_test_enable,hold_slack_ns,0.1105
khanka_dve_gate_test_enable,max_delays_ns,36.734
khanka_dve_gate_test_enable,period_ns,6.734
khanka_dve_gate_test_enable,power_mw,28.4294
khanka_dve_gate_test_enable,setup_slack_ns,0.396606
khanka_dve_gate_test_enable,synth_cells,26847
khanka_dve_gate_test_enable,timed_endpoints,32375
khanka_dve_gate_test_enable,wire_length_um,1.61907e+06
khanka_dve_overrun_swap,bench_cycles,33310
khanka_dve_overrun_swap,bench_hit_pixels_per_cycle,1
khanka_dve_overrun_swap,bench_pixels_per_cycle,0.4919
khanka_dve_overrun_swap,cell_area_um2,551376
khanka_dve_overrun_swap,core_area_um2,1.62212e+06
khanka_dve_overrun_swap,die_area_um2,1.68211e+06
khanka_dve_overrun_swap,excepted_endpoints,9242
khanka_dve_overrun_swap,exceptions,18
khanka_dve_overrun_swap,hold_slack_ns,0.112701
khanka_dve_overrun_swap,max_delays_ns,37.1428
khanka_dve_overrun_swap,period_ns,7.1428
khanka_dve_overrun_swap,power_mw,44.2404
khanka_dve_overrun_swap,setup_slack_ns,0.366883
khanka_dve_overrun_swap,synth_cells,30616
khanka_dve_overrun_swap,timed_endpoints,21338
khanka_dve_overrun_swap,wire_length_um,1.74091e+06
khanka_dve_spare_cells,bench_cycles,33310
khanka_dve_spare_cells,bench_hit_pixels_per_cycle,1
khanka_dve_spare_cells,bench_pixels_per_cycle,0.4919
khanka_dve_spare_cells,cell_area_um2,551376
khanka_dve_spare_cells,core_area_um2,1.62212e+06
khanka_dve_spare_cells,die_area_um2,1.68211e+06
khanka_dve_spare_cells,excepted_endpoints,9242
khanka_dve_spare_cells,exceptions,18
khanka_dve_spare_cells,hold_slack_ns,0.112701
khanka_dve_spare_cells,max_delays_ns,37.1428
khanka_dve_spare_cells,period_ns,7.1428
khanka_dve_spare_cells,power_mw,44.2399
khanka_dve_spare_cells,setup_slack_ns,0.366883
khanka_dve_spare_cells,synth_cells,30534
khanka_dve_spare_cells,timed_endpoints,21338
khanka_dve_spare_cells,wire_length_um,1.74029e+06
