name,figure,value
crozon_fep,bench_busy_cycles_2k,8507
crozon_fep,cell_area_um2,1.17344e+06
crozon_fep,core_area_um2,7.9421e+06
crozon_fep,die_area_um2,8.1112e+06
crozon_fep,excepted_endpoints,754
crozon_fep,exceptions,14
crozon_fep,hold_slack_ns,0.101404
crozon_fep,max_delays_ns,11.1
crozon_fep,period_ns,11.111
crozon_fep,power_mw,14.6429
crozon_fep,setup_slack_ns,0.64733
crozon_fep,synth_cells,130860
crozon_fep,timed_endpoints,34369
crozon_fep,wire_length_um,4.94179e+06
