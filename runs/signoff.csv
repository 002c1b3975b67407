name,figure,value
leman_fpu,bench_simd16_interval_cycles,16
leman_fpu,cell_area_um2,6321.86
leman_fpu,core_area_um2,13842.7
leman_fpu,die_area_um2,14366.6
leman_fpu,die_aspect,1.50387
leman_fpu,excepted_endpoints,1976
leman_fpu,exceptions,12
leman_fpu,hold_slack_ns,0.006763
leman_fpu,max_delays_ns,6.176
leman_fpu,period_ns,1.176
leman_fpu,power_mw,78.5984
leman_fpu,setup_slack_ns,0.038549
leman_fpu,synth_cells,40172
leman_fpu,timed_endpoints,24136
leman_fpu,wire_length_um,417797
