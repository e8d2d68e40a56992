name,figure,value
prase_ltm,bench_cycles,22871
prase_ltm,bench_pixels_per_kcycle,1000
prase_ltm,cell_area_um2,4985.97
prase_ltm,core_area_um2,25435
prase_ltm,die_area_um2,26998.9
prase_ltm,excepted_endpoints,0
prase_ltm,exceptions,2
prase_ltm,hold_slack_ns,0.005245
prase_ltm,period_ns,1
prase_ltm,power_mw,53.0938
prase_ltm,setup_slack_ns,0.063864
prase_ltm,synth_cells,28523
prase_ltm,timed_endpoints,21946
prase_ltm,wire_length_um,187178
