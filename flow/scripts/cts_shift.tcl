# ------------------------------------------------------------------------
# cts_shift.tcl
# Hold repair in scan shift after the tree
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
read_db $flow_dir/6_1_cts.odb

# Shift times every path between clk and pclk, which the functional
# constraints leave without a hold check. A session that has read those
# keeps their exceptions, so shift gets a session of its own.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
read_sdc $::env(SHIFT_MACROS_SDC_FILE)

# test_mode holds every clock gate's SE pin at 1 in shift, and OpenSTA
# then passes no clock edge through the gate, which would leave gated
# registers and macros untimed here (run R2). Left free, both values
# are timed, a superset of the mode.
unset_case_analysis [get_ports test_mode]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]
set_dont_use [get_lib_cells {*/*_ASAP7_75t_SL */*_ASAP7_75t_L}]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_cts_shift_hold_before.txt

repair_timing -hold -hold_margin 15

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_cts_shift_hold_paths.txt
write_summary $reports/6_cts_shift_summary.txt

write_db $flow_dir/6_cts.odb
