name,figure,value
ossining_chip,bench_input_words_per_us,20.04
ossining_chip,bench_nine_input_words_per_us,20.04
ossining_chip,bench_regions32_input_words_per_us,20.04
ossining_chip,cell_area_um2,1.52094e+06
ossining_chip,core_area_um2,5.28191e+06
ossining_chip,die_area_um2,9.14458e+06
ossining_chip,excepted_endpoints,22926
ossining_chip,exceptions,38
ossining_chip,hold_slack_ns,0.051742
ossining_chip,max_delays_ns,73.266
ossining_chip,period_ns,8.316
ossining_chip,power_mw,65.4892
ossining_chip,setup_slack_ns,0.197382
ossining_chip,synth_cells,90358
ossining_chip,timed_endpoints,135075
ossining_chip,wire_length_um,6.89165e+06
