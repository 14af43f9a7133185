# ------------------------------------------------------------------------
# rm11_hold.tcl
# Functional hold repair of the ECO's changed nets
# ------------------------------------------------------------------------
#
# The resizer estimates every net again once estimate_parasitics has run,
# the clock tree too, and then missed the skew of new chain links by up
# to 30 ps (rm11_place.tcl on the patched RTL). This session reads
# release 1.0's extraction alone, so that the clock and every kept net
# stand as extracted, and the changed nets count as wires of no delay,
# which holds hold on them to the safe side. The estimate comes in only
# for the reports after the repair.

source [file dirname [info script]]/rm11_common.tcl

read_db $eco_dir/[expr {$::env(RM11_HOLD_MODE) eq "func" ? "rm11_place.odb" : "rm11_hold.odb"}]
set block [ord::get_db_block]
read_keys

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1

# As eco_shift.tcl in shift: test_mode is left free so that gated
# branches are timed, and the margin stays below the functional one.
set mode $::env(RM11_HOLD_MODE)
if {$mode eq "func"} {
  read_sdc $::env(SDC_FILE)
  # Scan inputs may come earlier than their budget, as in eco.tcl.
  set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$::env(ECO_SCAN_EARLY) [get_ports {scan_in[*]}]
  set margin $::env(RM11_HOLD_MARGIN)
} else {
  read_sdc $::env(SHIFT_SDC_FILE)
  read_sdc $::env(SHIFT_MACROS_SDC_FILE)
  unset_case_analysis [get_ports test_mode]
  set margin $::env(RM11_SHIFT_HOLD_MARGIN)
}

set changed [changed_nets $block]
set list_file $eco_dir/rm11_estimated_nets.txt
set out [open $list_file w]
foreach net $changed {
  puts $out [$net getName]
}
foreach name [removed_net_names $block] {
  puts $out $name
}
close $out
exec $::env(PYTHON_EXE) $script_dir/spef_drop_nets.py $flow_dir/8_final.spef $eco_dir/rm11_kept.spef $list_file >@ stdout
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/rm11_kept.spef
}
file delete $eco_dir/rm11_kept.spef
hold_report $reports/rm11_hold_${mode}_before.txt
puts [timing_line "rm11_hold: $mode before repair (changed nets as ideal wires)"]

hold_cells
lock_placed $block
hold_to_changed $block $changed
repair_timing -hold -hold_margin $margin
release_all $block
legalize_changed $block
global_connect
hold_report $reports/rm11_hold_${mode}_ideal.txt
puts [timing_line "rm11_hold: $mode after repair (changed nets as ideal wires)"]

set changed [changed_nets $block]
read_kept_parasitics $block $changed -placement
hold_report $reports/rm11_hold_${mode}_after.txt
puts [timing_line "rm11_hold: $mode after repair (estimate)"]
write_db $eco_dir/[expr {$mode eq "func" ? "rm11_hold.odb" : "rm11_shift.odb"}]
