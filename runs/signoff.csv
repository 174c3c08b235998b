name,figure,value
paua_tdn,bench_latency_margin_clocks,10
paua_tdn,bench_pixels_per_clock,1
paua_tdn,cell_area_um2,1.01042e+06
paua_tdn,core_area_um2,1.2125e+07
paua_tdn,die_area_um2,1.22798e+07
paua_tdn,excepted_endpoints,14054
paua_tdn,exceptions,9
paua_tdn,hold_slack_ns,0.002688
paua_tdn,max_delays_ns,11.428
paua_tdn,period_ns,11.428
paua_tdn,power_mw,99.7891
paua_tdn,setup_slack_ns,-0.730209
paua_tdn,synth_cells,90371
paua_tdn,timed_endpoints,43580
paua_tdn,wire_length_um,4.54732e+06
