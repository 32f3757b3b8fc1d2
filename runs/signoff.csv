name,figure,value
amethyst_str,bench_cycles,6474
amethyst_str,bench_lane_symbols_per_kclock,12000
amethyst_str,cell_area_um2,10025.6
amethyst_str,core_area_um2,75365.8
amethyst_str,die_area_um2,76624.3
amethyst_str,excepted_endpoints,7669
amethyst_str,exceptions,19
amethyst_str,hold_slack_ns,0.005142
amethyst_str,max_delays_ns,0.96
amethyst_str,period_ns,0.96
amethyst_str,power_mw,201.019
amethyst_str,setup_slack_ns,0.004914
amethyst_str,synth_cells,72243
amethyst_str,timed_endpoints,26686
amethyst_str,wire_length_um,493846
str_lane,bench_cycles,6474
str_lane,bench_lane_symbols_per_kclock,12000
str_lane,cell_area_um2,6753.3
str_lane,core_area_um2,11088.1
str_lane,die_area_um2,11557.1
str_lane,excepted_endpoints,5307
str_lane,exceptions,23
str_lane,hold_slack_ns,0.009655
str_lane,max_delays_ns,0.96
str_lane,period_ns,0.96
str_lane,power_mw,23.3452
str_lane,setup_slack_ns,0.015385
str_lane,synth_cells,50166
str_lane,timed_endpoints,15299
str_lane,wire_length_um,182703
