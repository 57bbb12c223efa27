name,figure,value
sic_stage,bench_cycles_per_chip,96
sic_stage,cell_area_um2,592240
sic_stage,core_area_um2,1.44476e+06
sic_stage,die_area_um2,1.49671e+06
sic_stage,excepted_endpoints,0
sic_stage,exceptions,2
sic_stage,hold_slack_ns,0.021221
sic_stage,period_ns,8.477
sic_stage,power_mw,36.8481
sic_stage,setup_slack_ns,0.483697
sic_stage,synth_cells,29244
sic_stage,timed_endpoints,28780
sic_stage,wire_length_um,1.50557e+06
