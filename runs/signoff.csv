name,figure,value
cortes_teq,bench_iteration_cycles,22768
cortes_teq,bench_steady_from_ns,150753
cortes_teq,bench_steady_to_ns,257854
cortes_teq,cell_area_um2,15866
cortes_teq,core_area_um2,47305.9
cortes_teq,die_area_um2,48328.2
cortes_teq,excepted_endpoints,8459
cortes_teq,exceptions,17
cortes_teq,hold_slack_ns,0.010988
cortes_teq,max_delays_ns,11.176
cortes_teq,period_ns,1.176
cortes_teq,power_mw,44.7538
cortes_teq,setup_slack_ns,0.006567
cortes_teq,synth_cells,120464
cortes_teq,timed_endpoints,55120
cortes_teq,wire_length_um,711767
