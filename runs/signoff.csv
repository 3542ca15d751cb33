name,figure,value
rop_slice,bench_idle_end_ns,6540.1
rop_slice,bench_idle_start_ns,6069.7
rop_slice,bench_raster_quads_per_cycle,3.405
rop_slice,bench_retire_quads_per_cycle,3.388
rop_slice,bench_workload_end_ns,5809.9
rop_slice,bench_workload_start_ns,1105.9
rop_slice,cell_area_um2,3184.13
rop_slice,core_area_um2,9563.66
rop_slice,die_area_um2,9668.4
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,0.006384
rop_slice,period_ns,1.176
rop_slice,power_mw,52.0401
rop_slice,setup_slack_ns,0.015791
rop_slice,synth_cells,16811
rop_slice,timed_endpoints,17646
rop_slice,wire_length_um,163096
rop_top,bench_idle_end_ns,6526
rop_top,bench_idle_start_ns,6055.6
rop_top,bench_raster_quads_per_cycle,3.434
rop_top,bench_retire_quads_per_cycle,3.417
rop_top,bench_workload_end_ns,5809.9
rop_top,bench_workload_start_ns,1105.9
rop_top,cell_area_um2,7091.45
rop_top,core_area_um2,61702.6
rop_top,die_area_um2,62780.3
rop_top,excepted_endpoints,8
rop_top,exceptions,6
rop_top,hold_slack_ns,0.00326
rop_top,max_delays_ns,11.176
rop_top,period_ns,1.176
rop_top,power_mw,249.956
rop_top,setup_slack_ns,0.004437
rop_top,synth_cells,38655
rop_top,timed_endpoints,36274
rop_top,wire_length_um,454005
