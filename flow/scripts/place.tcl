# ------------------------------------------------------------------------
# place.tcl
# Timing-driven placement, scan stitching and repair
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports
read_db $flow_dir/4_scan.odb

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)

# On-chip variation as at sign-off. The macros have only a typical view,
# so they carry 10%.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
foreach macro $macro_cells {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

source $platform_dir/setRC.tcl
# The platform's clock estimate (51 ohm/um) is the M2 figure; the tree
# will run on M5 and above.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Tie cells and flops never change threshold here; the SDFH family has
# only the flavours that synthesis chose.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]

# ------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------

set place_density 0.60
remove_buffers
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

source [file dirname [info script]]/stitch.tcl

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

# A buffer at each port that switches, since remove_buffers above takes
# the synthesis buffers (the sign-off found 15 ports meeting logic, S3).
# buffer_ports skips clocks and inputs under case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# One tie cell for each load, beside it: a TIEHI net of 102 pins that
# crossed the die gave the reset synchronizers a 774 ps slew (S3).
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------
# Supplies and macros
# ------------------------------------------------------------------------

# An unconnected supply or a macro off the core stops the flow here.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: supply $net is not connected"
  }
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "place: macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "place: macros [$inst getName] and $name overlap"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

set block [ord::get_db_block]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/5_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_place_hold_paths.txt

# utilization as sign-off counts it: cells, taps and macros over the core
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set path [split [string map {\\ {}} [$inst getName]] /.]
  set unit [lindex $path 0]
  if {$unit eq "u_equalizer" && [llength $path] > 2} {
    set unit "u_equalizer/[lindex $path 1]"
  } elseif {![string match u_* $unit] || [llength $path] == 1} {
    set unit "(top)"
  }
  dict incr units $unit
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set summary [open $reports/5_place_summary.txt w]
puts $summary [format "%-22s %10s" "setup WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
puts $summary [format "%-22s %10s" "setup TNS (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
puts $summary [format "%-22s %10s" "hold WNS (ps)"  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
puts $summary [format "%-22s %10.0f" "core (um2)"        [expr {$core_area / $dbu2}]]
puts $summary [format "%-22s %10.0f" "cells (um2)"       [expr {$cell_area / $dbu2}]]
puts $summary [format "%-22s %10.0f" "macros (um2)"      [expr {$macro_area / $dbu2}]]
puts $summary [format "%-22s %10.1f" "utilization (%)"   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %10d"   "placed cells"      $cells]
puts $summary [format "%-22s %10.1f" "SLVT share (%)"    [expr {100.0 * $slvt / $cells}]]
puts $summary ""
puts $summary [format "%-22s %10s" "unit" "cells"]
foreach unit [lsort [dict keys $units]] {
  puts $summary [format "%-22s %10d" $unit [dict get $units $unit]]
}
close $summary
puts [exec cat $reports/5_place_summary.txt]

write_db $flow_dir/5_place.odb
