name,figure,value
psr_channel,bench_gsps_per_channel,4
psr_channel,bench_lanes,4
psr_channel,bench_summaries_lost,0
psr_channel,cell_area_um2,4387.98
psr_channel,core_area_um2,13173.8
psr_channel,die_area_um2,13689
psr_channel,excepted_endpoints,0
psr_channel,exceptions,1
psr_channel,hold_slack_ns,0.007322
psr_channel,period_ns,1
psr_channel,power_mw,19.6113
psr_channel,setup_slack_ns,0.003753
psr_channel,synth_cells,27024
psr_channel,timed_endpoints,29142
psr_channel,wire_length_um,152436
psr_top,bench_gsps_per_channel,4
psr_top,bench_lanes,4
psr_top,bench_summaries_lost,0
psr_top,cell_area_um2,9690.06
psr_top,core_area_um2,117580
psr_top,die_area_um2,118336
psr_top,excepted_endpoints,12
psr_top,exceptions,8
psr_top,hold_slack_ns,0.006013
psr_top,max_delays_ns,0.5
psr_top,period_ns,1
psr_top,power_mw,129.277
psr_top,setup_slack_ns,0.006326
psr_top,sustained_rate,1
psr_top,synth_cells,48237
psr_top,timed_endpoints,71883
psr_top,wire_length_um,566916
