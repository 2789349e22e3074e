name,figure,value
dht_bank,bench_bus_latency,4
dht_bank,bench_first_bucket_latency,11
dht_bank,bench_hot_bucket_interval,2
dht_bank,bench_ops_per_cycle,1.976
dht_bank,cell_area_um2,4086.1
dht_bank,core_area_um2,18481
dht_bank,die_area_um2,19050.6
dht_bank,excepted_endpoints,0
dht_bank,exceptions,2
dht_bank,hold_slack_ns,0.005248
dht_bank,period_ns,1.25
dht_bank,power_mw,25.3728
dht_bank,setup_slack_ns,0.01878
dht_bank,synth_cells,24899
dht_bank,timed_endpoints,23428
dht_bank,wire_length_um,329181
dht_engine,bench_bus_latency,4
dht_engine,bench_first_bucket_latency,11
dht_engine,bench_hot_bucket_interval,2
dht_engine,bench_ops_per_cycle,1.976
dht_engine,cell_area_um2,4788.51
dht_engine,core_area_um2,106263
dht_engine,die_area_um2,113096
dht_engine,excepted_endpoints,0
dht_engine,exceptions,2
dht_engine,hold_slack_ns,0.009712
dht_engine,period_ns,1.25
dht_engine,power_mw,130.513
dht_engine,setup_slack_ns,0.00892
dht_engine,synth_cells,22256
dht_engine,timed_endpoints,34436
dht_engine,wire_length_um,789159
