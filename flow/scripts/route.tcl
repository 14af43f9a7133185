# ------------------------------------------------------------------------
# route.tcl
# Detailed route of the repaired global routes
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/upper_grid.tcl
source [file dirname [info script]]/router_grid.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports
read_db $flow_dir/7_grt.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# M8 and M9 carry only the grid, and the M7 bands are obstructions in
# the database. The guides in 7_grt.odb come from these layers.
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so the check below is
# the only antenna step.
# The layers come from set_routing_layers above.
take_upper_grid [ord::get_db_block]
coarse_router_grid [ord::get_db_block] $::env(DR_GCELL_FACTOR)
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1
restore_router_grid [ord::get_db_block]
put_back_upper_grid [ord::get_db_block]

check_antennas -report_file $reports/7_route_antennas.txt
write_db $flow_dir/7_route.odb

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

set drc_count 0
if {[file exists $reports/7_route_drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/7_route_drc.rpt]]
}

# One extraction serves both corners, and each corner reads it by name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/7_route.spef
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/7_route_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_route_hold_paths.txt
write_summary $reports/7_route_summary.txt [list "DRC markers" $drc_count]
