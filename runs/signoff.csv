name,figure,value
ananas_sar,bench_line_rate_pct,100
ananas_sar,cell_area_um2,5156.2
ananas_sar,core_area_um2,235302
ananas_sar,die_area_um2,239741
ananas_sar,excepted_endpoints,210
ananas_sar,exceptions,15
ananas_sar,hold_slack_ns,0.004011
ananas_sar,max_delays_ns,10.9412
ananas_sar,period_ns,0.941176
ananas_sar,power_mw,308.396
ananas_sar,setup_slack_ns,0.002527
ananas_sar,synth_cells,27878
ananas_sar,timed_endpoints,26023
ananas_sar,wire_length_um,1.38224e+06
sar_channel,bench_line_rate_pct,100
sar_channel,cell_area_um2,18985.1
sar_channel,core_area_um2,31557
sar_channel,die_area_um2,32348.9
sar_channel,excepted_endpoints,0
sar_channel,exceptions,5
sar_channel,hold_slack_ns,0.006243
sar_channel,period_ns,0.941176
sar_channel,power_mw,56.8131
sar_channel,setup_slack_ns,0.003752
sar_channel,synth_cells,118656
sar_channel,timed_endpoints,71026
sar_channel,wire_length_um,691369
