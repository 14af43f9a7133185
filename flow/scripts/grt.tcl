# ------------------------------------------------------------------------
# grt.tcl
# Global route and repair on the global routes
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/clock_pins.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports
read_db $flow_dir/6_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]

# ------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------

# M8 and M9 carry only the grid, and the M7 bands are obstructions in
# the database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/7_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/7_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_grt_hold_paths.txt
write_summary $reports/7_grt_summary.txt {overflow 0}

# ------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
set_dont_use [get_lib_cells {*/*_ASAP7_75t_SL */*_ASAP7_75t_L}]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
# The scan inputs keep the earlier arrival of cts.tcl.
set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$::env(SCAN_EARLY) [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_pins $reports/7_grt_clock_pins.txt
write_summary $reports/7_grt_repair_summary.txt {overflow 0}
write_db $flow_dir/7_grt.odb
