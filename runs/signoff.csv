name,figure,value
cortes_teq,bench_iteration_cycles,22768
cortes_teq,bench_steady_from_ns,150753
cortes_teq,bench_steady_to_ns,257854
cortes_teq,cell_area_um2,15953.3
cortes_teq,core_area_um2,51534.5
cortes_teq,die_area_um2,52565.8
cortes_teq,excepted_endpoints,8129
cortes_teq,exceptions,17
cortes_teq,hold_slack_ns,-0.013139
cortes_teq,max_delays_ns,11.176
cortes_teq,period_ns,1.176
cortes_teq,power_mw,44.5902
cortes_teq,setup_slack_ns,0.000638
cortes_teq,synth_cells,120963
cortes_teq,timed_endpoints,55108
cortes_teq,wire_length_um,720642
