name,figure,value
rsq_slice,bench_cycles,4831
rsq_slice,bench_egress_cells_per_kcycle,500
rsq_slice,bench_ingress_cells_per_kcycle,500
rsq_slice,cell_area_um2,10011.6
rsq_slice,core_area_um2,25900.4
rsq_slice,die_area_um2,26384
rsq_slice,excepted_endpoints,0
rsq_slice,exceptions,2
rsq_slice,hold_slack_ns,0.003003
rsq_slice,period_ns,1.25
rsq_slice,power_mw,37.155
rsq_slice,setup_slack_ns,0.00587
rsq_slice,synth_cells,55766
rsq_slice,timed_endpoints,53404
rsq_slice,wire_length_um,677984
rsq_top,bench_cycles,4831
rsq_top,bench_egress_cells_per_kcycle,500
rsq_top,bench_ingress_cells_per_kcycle,500
rsq_top,cell_area_um2,5632.55
rsq_top,core_area_um2,151127
rsq_top,die_area_um2,152040
rsq_top,excepted_endpoints,0
rsq_top,exceptions,2
rsq_top,hold_slack_ns,0.002257
rsq_top,period_ns,1.25
rsq_top,power_mw,219.282
rsq_top,setup_slack_ns,0.031573
rsq_top,synth_cells,29636
rsq_top,timed_endpoints,39236
rsq_top,wire_length_um,762540
