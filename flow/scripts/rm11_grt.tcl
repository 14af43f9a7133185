# ------------------------------------------------------------------------
# rm11_grt.tcl
# Incremental global route of the ECO's changed nets
# ------------------------------------------------------------------------
#
# Every net whose pins changed, or one of whose cells moved, against
# release 1.0 loses its wires and gets a new global route; every other
# net keeps its wires and guides. The nets changed in the sessions before
# this one are each disconnected from one pin and connected again, which
# marks them for the incremental route, as in eco.tcl.

source [file dirname [info script]]/rm11_common.tcl

read_db $eco_dir/rm11_shift.odb
set block [ord::get_db_block]
read_keys

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

global_route -start_incremental
set changed [changed_nets $block]
set out [open $eco_dir/rm11_rerouted.txt w]
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out [$net getName]
}
close $out
set congestion $reports/rm11_grt_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set overflow [regexp -all -line {^\s*violation type} [exec cat $congestion]]
}
puts "rm11_grt: [llength $changed] nets routed again, $overflow congestion markers"

# The incremental route leaves no routes for estimate_parasitics
# -global_routing (EST-0005), so the changed nets stay on the placement
# estimate until the extraction.
read_kept_parasitics $block $changed -placement
puts [timing_line "rm11_grt: after the global route (placement estimate)"]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/rm11_grt_paths.txt
hold_report $reports/rm11_grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/rm11_grt_electrical.txt
write_db $eco_dir/rm11_grt.odb

write_summary $reports/rm11_grt_summary.txt [list "nets routed again" [llength $changed] "congestion markers" $overflow]
