name,figure,value
sar_channel,bench_line_rate_pct,99.9
sar_channel,cell_area_um2,19329.3
sar_channel,core_area_um2,31572.7
sar_channel,die_area_um2,32356.5
sar_channel,excepted_endpoints,0
sar_channel,exceptions,5
sar_channel,hold_slack_ns,-0.035279
sar_channel,period_ns,0.941176
sar_channel,power_mw,56.3261
sar_channel,setup_slack_ns,0.000841
sar_channel,synth_cells,119148
sar_channel,timed_endpoints,70975
sar_channel,wire_length_um,634924
