name,figure,value
kivu_tdc,bench_channel_khits_per_s,4901
kivu_tdc,cell_area_um2,689479
kivu_tdc,core_area_um2,3.06039e+06
kivu_tdc,die_area_um2,6.3104e+06
kivu_tdc,excepted_endpoints,339
kivu_tdc,exceptions,14
kivu_tdc,hold_slack_ns,0.112862
kivu_tdc,max_delays_ns,181.5
kivu_tdc,period_ns,8.5
kivu_tdc,power_mw,59.6606
kivu_tdc,setup_slack_ns,0.451786
kivu_tdc,synth_cells,27220
kivu_tdc,timed_endpoints,40679
kivu_tdc,wire_length_um,2.12166e+06
