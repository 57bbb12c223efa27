name,figure,value
monowai_sic,bench_cycles_per_chip,96
monowai_sic,cell_area_um2,428971
monowai_sic,core_area_um2,7.59068e+06
monowai_sic,die_area_um2,7.74426e+06
monowai_sic,excepted_endpoints,2768
monowai_sic,exceptions,20
monowai_sic,hold_slack_ns,0.072813
monowai_sic,max_delays_ns,8.477
monowai_sic,period_ns,50.862
monowai_sic,power_mw,121.396
monowai_sic,setup_slack_ns,0.335818
monowai_sic,synth_cells,15043
monowai_sic,timed_endpoints,20080
monowai_sic,wire_length_um,1.99336e+06
monowai_sic_eco,bench_cycles_per_chip,96
monowai_sic_eco,cell_area_um2,421095
monowai_sic_eco,core_area_um2,7.97056e+06
monowai_sic_eco,die_area_um2,8.12793e+06
monowai_sic_eco,excepted_endpoints,570
monowai_sic_eco,exceptions,20
monowai_sic_eco,hold_slack_ns,0.054101
monowai_sic_eco,max_delays_ns,8.477
monowai_sic_eco,period_ns,50.862
monowai_sic_eco,power_mw,167.029
monowai_sic_eco,setup_slack_ns,0.296872
monowai_sic_eco,synth_cells,15000
monowai_sic_eco,timed_endpoints,19426
monowai_sic_eco,wire_length_um,1.98185e+06
sic_stage,bench_cycles_per_chip,96
sic_stage,cell_area_um2,563404
sic_stage,core_area_um2,1.36406e+06
sic_stage,die_area_um2,1.41455e+06
sic_stage,excepted_endpoints,0
sic_stage,exceptions,2
sic_stage,hold_slack_ns,0.087112
sic_stage,period_ns,8.477
sic_stage,power_mw,25.1625
sic_stage,setup_slack_ns,1.2144
sic_stage,synth_cells,24983
sic_stage,timed_endpoints,29476
sic_stage,wire_length_um,1.44081e+06
