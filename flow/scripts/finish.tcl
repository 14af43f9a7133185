# ------------------------------------------------------------------------
# finish.tcl
# Fill, final checks, views and GDS
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
set objects  $flow_dir/objects
file mkdir $reports $objects
read_db $flow_dir/7_eco_vt.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------

# Fill cells carry only the rails, so they go in after routing. Each
# threshold's implant needs fill of its own flavour beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

set filled [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict incr filled [[$inst getMaster] getName]
  }
}
puts "fill cells: $filled"

check_antennas -report_file $reports/8_final_antennas.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {![design_is_routed -verbose]} {
  error "unrouted nets in the final database"
}

# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $flow_dir/8_final.odb
write_def     $flow_dir/8_final.def
write_verilog $flow_dir/8_final.v

# ------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------

# One extraction serves both corners. Each corner reads it by name, since
# a single read leaves the fast corner unannotated.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/8_final.spef
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/8_final_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_final_hold_paths.txt
report_clock_skew -digits 1 > $reports/8_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.txt
write_summary $reports/8_final_summary.txt

# ------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written for this build. The platform has no GDS for the fakeram
# and fakeregfile macros, which stay empty cells.
set flow_home $::env(FLOW_HOME)
set lef_dir   $platform_dir/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  lappend lef_files $lef_dir/$macro.lef
}
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $objects/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir $flow_dir

set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*|fakeregfile_.*}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$flow_dir/8_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$flow_dir/8_final.gds \
  -rd tech_file=$objects/klayout.lyt \
  -rd layer_map= \
  -r $flow_home/util/def2stream.py \
  >@ stdout 2>@ stderr
