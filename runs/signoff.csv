name,figure,value
isar_sbuf,bench_latency_cycles,40
isar_sbuf,bench_mbist_cycles,2752
isar_sbuf,bench_power_from_ns,146265
isar_sbuf,bench_power_to_ns,148197
isar_sbuf,bench_throughput_pct,100
isar_sbuf,cell_area_um2,9662.85
isar_sbuf,core_area_um2,38565.3
isar_sbuf,die_area_um2,39435.8
isar_sbuf,excepted_endpoints,696
isar_sbuf,exceptions,21
isar_sbuf,hold_slack_ns,0.002473
isar_sbuf,max_delays_ns,10.943
isar_sbuf,period_ns,0.943
isar_sbuf,power_mw,115.984
isar_sbuf,setup_slack_ns,0.016803
isar_sbuf,synth_cells,62413
isar_sbuf,timed_endpoints,70798
isar_sbuf,wire_length_um,841192
isar_sbuf-eco,bench_latency_cycles,40
isar_sbuf-eco,bench_mbist_cycles,2752
isar_sbuf-eco,bench_throughput_pct,100
isar_sbuf-eco,bench_window_from_ns,2537
isar_sbuf-eco,bench_window_to_ns,4468
isar_sbuf-eco,cell_area_um2,9645.4
isar_sbuf-eco,core_area_um2,38565.3
isar_sbuf-eco,die_area_um2,39435.8
isar_sbuf-eco,excepted_endpoints,696
isar_sbuf-eco,exceptions,21
isar_sbuf-eco,hold_slack_ns,0.000905
isar_sbuf-eco,max_delays_ns,10.943
isar_sbuf-eco,period_ns,0.943
isar_sbuf-eco,power_mw,106.175
isar_sbuf-eco,setup_slack_ns,0.006048
isar_sbuf-eco,synth_cells,61565
isar_sbuf-eco,timed_endpoints,69002
isar_sbuf-eco,wire_length_um,858113
