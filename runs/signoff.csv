name,figure,value
apapane_txp,bench_gbps_1x800,922.3
apapane_txp,bench_min_port_gbps_8x100,118.1
apapane_txp,bench_min_port_gbps_fullrate,125.7
apapane_txp,cell_area_um2,42364.8
apapane_txp,core_area_um2,88704
apapane_txp,die_area_um2,91350.6
apapane_txp,excepted_endpoints,1714
apapane_txp,exceptions,19
apapane_txp,hold_slack_ns,-0.198902
apapane_txp,max_delays_ns,9.3889
apapane_txp,period_ns,0.8889
apapane_txp,power_mw,230.768
apapane_txp,setup_slack_ns,-1.5793
apapane_txp,synth_cells,191519
apapane_txp,timed_endpoints,210092
apapane_txp,wire_length_um,3.52204e+06
