name,figure,value
basilisk_prs,bench_refill_2to1_cycles,398
basilisk_prs,bench_refill_raw_cycles,562
basilisk_prs,bench_spill_2to1_cycles,394
basilisk_prs,bench_spill_raw_cycles,557
basilisk_prs,cell_area_um2,15382.1
basilisk_prs,core_area_um2,44323.6
basilisk_prs,die_area_um2,46200.4
basilisk_prs,excepted_endpoints,388
basilisk_prs,exceptions,15
basilisk_prs,hold_slack_ns,0.010002
basilisk_prs,max_delays_ns,0.9375
basilisk_prs,period_ns,0.9375
basilisk_prs,power_mw,114.778
basilisk_prs,setup_slack_ns,0.052656
basilisk_prs,synth_cells,77372
basilisk_prs,timed_endpoints,77514
basilisk_prs,wire_length_um,945538
