name,figure,value
apapane_txp,bench_gbps_1x800,922.8
apapane_txp,bench_min_port_gbps_8x100,116.9
apapane_txp,bench_min_port_gbps_fullrate,122.7
apapane_txp,cell_area_um2,35998.4
apapane_txp,core_area_um2,79693.9
apapane_txp,die_area_um2,82203.5
apapane_txp,excepted_endpoints,1698
apapane_txp,exceptions,19
apapane_txp,hold_slack_ns,-0.141173
apapane_txp,max_delays_ns,9.3889
apapane_txp,period_ns,0.8889
apapane_txp,power_mw,203.571
apapane_txp,setup_slack_ns,-1.52115
apapane_txp,synth_cells,170735
apapane_txp,timed_endpoints,172628
apapane_txp,wire_length_um,3.09445e+06
