name,figure,value
reghin_tcf,bench_codeword_line_cycles,228
reghin_tcf,bench_ingress_burst_cycles,64
reghin_tcf,cell_area_um2,10875
reghin_tcf,core_area_um2,27917
reghin_tcf,die_area_um2,29356.5
reghin_tcf,excepted_endpoints,876
reghin_tcf,exceptions,26
reghin_tcf,hold_slack_ns,0.006818
reghin_tcf,logic_power_mw,24.7665
reghin_tcf,max_delays_ns,12.1749
reghin_tcf,period_ns,0.8889
reghin_tcf,power_mw,154.46
reghin_tcf,setup_slack_ns,0.027028
reghin_tcf,synth_cells,67304
reghin_tcf,timed_endpoints,54950
reghin_tcf,wire_length_um,566720
