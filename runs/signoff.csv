name,figure,value
mci_part,bench_partition_pixels_per_cycle,1.598
mci_part,cell_area_um2,6761.43
mci_part,core_area_um2,22228.1
mci_part,die_area_um2,22884.8
mci_part,excepted_endpoints,0
mci_part,exceptions,3
mci_part,hold_slack_ns,0.009081
mci_part,period_ns,0.888
mci_part,power_mw,133.321
mci_part,setup_slack_ns,0.047287
mci_part,synth_cells,33760
mci_part,timed_endpoints,44511
mci_part,wire_length_um,397981
mci_top,bench_partition_pixels_per_cycle,1.598
mci_top,cell_area_um2,12519.6
mci_top,core_area_um2,155915
mci_top,die_area_um2,159521
mci_top,excepted_endpoints,4822
mci_top,exceptions,15
mci_top,hold_slack_ns,0.003409
mci_top,max_delays_ns,0.888
mci_top,period_ns,0.888
mci_top,power_mw,648.645
mci_top,setup_slack_ns,0.024769
mci_top,synth_cells,53545
mci_top,timed_endpoints,102808
mci_top,wire_length_um,1.36997e+06
mci_top-eco,bench_partition_pixels_per_cycle,1.598
mci_top-eco,cell_area_um2,12536.8
mci_top-eco,core_area_um2,155915
mci_top-eco,die_area_um2,159521
mci_top-eco,excepted_endpoints,4822
mci_top-eco,exceptions,15
mci_top-eco,hold_slack_ns,0.003531
mci_top-eco,max_delays_ns,0.888
mci_top-eco,period_ns,0.888
mci_top-eco,power_mw,650.395
mci_top-eco,setup_slack_ns,0.024763
mci_top-eco,synth_cells,53545
mci_top-eco,timed_endpoints,102808
mci_top-eco,wire_length_um,1.44389e+06
