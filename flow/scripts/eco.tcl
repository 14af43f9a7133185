# ------------------------------------------------------------------------
# eco.tcl
# Functional repair on the extracted wires of the routed block, and the
# route of every net that this stage or eco_shift.tcl changed
# ------------------------------------------------------------------------
#
# Sourced by held_route.py, which calls the procs at the end.
#
# The routed database keeps its placement and wires. New and resized
# cells are legalized with every other cell locked, and only the nets
# whose pins changed, or whose cells moved, lose their wires and are
# routed again.

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/eco_common.tcl

set script_dir [file dirname [info script]]

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports
read_db $flow_dir/7_eco_shift.odb
set block [ord::get_db_block]
source $flow_dir/7_eco_keys.tcl

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Every changed net is timed on a placement estimate, every other net on
# its extracted wires. With the extraction alone the resizer timed its
# new nets as ideal wires and read +7.5 ps where the route gave -8.7 ps
# (run R4). The estimate is made for all nets first, so that the resizer
# estimates each net it changes, and the extraction of the nets that
# keep their wires then replaces it.
proc read_kept_parasitics {nets} {
  set list_file $::flow_dir/7_eco_estimated_nets.txt
  set out [open $list_file w]
  foreach net $nets {
    puts $out [$net getName]
  }
  close $out
  estimate_parasitics -placement
  exec $::env(PYTHON_EXE) $::script_dir/spef_drop_nets.py \
    $::flow_dir/7_route.spef $::flow_dir/7_eco_kept.spef $list_file >@ stdout
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/7_eco_kept.spef
  }
  file delete $::flow_dir/7_eco_kept.spef
}

# Incremental global route follows the nets that change in this
# session. The shift repair's nets changed in a session before, so each
# is disconnected from one pin and connected again, which marks it.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]
global_route -start_incremental
set shift_nets [changed_nets $block]
foreach net $shift_nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [llength $shift_nets] nets from the shift repair"
read_kept_parasitics $shift_nets

report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/7_eco_setup_before.txt
hold_report $reports/7_eco_hold_before.txt

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

# Tie cells: one for each load, beside it, so that no constant net
# crosses the die. The place stage gives each load its own tie cell
# (since commit c9534b2), and repair_tie_fanout replaces every tie cell,
# shared or not (319 new cells on R4, where none was shared), so it runs
# only where a tie net still has several loads.
proc shared_tie_nets {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 2} {
          incr count
        }
      }
    }
  }
  return $count
}

# Ports whose net meets logic with no buffer: an input with a load that
# is not a buffer, or an output whose driver is not one. Clocks and the
# inputs under case analysis are left out, as buffer_ports leaves them.
proc unbuffered_ports {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
        [$bterm getName] in {clk pclk scan_en test_mode}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set buffer [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]]}]
      if {!$buffer && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

lock_placed $block
set shared [shared_tie_nets $block]
puts "eco: $shared tie nets with several loads"
if {$shared > 0} {
  unset_dont_use [get_lib_cells {*/TIEHIx1_ASAP7_75t_R */TIELOx1_ASAP7_75t_R}]
  repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
  repair_tie_fanout TIELOx1_ASAP7_75t_R/L
}

# A buffer at each port. Since commit c9534b2 the place stage buffers
# every switching port; R1's place stage added none (S3: 15 ports met
# logic directly). buffer_ports adds a buffer at every output, buffered
# or not (103 on R4), so it runs only where a port still meets logic.
set unbuffered [unbuffered_ports $block]
puts "eco: [llength $unbuffered] ports with no buffer: [lrange $unbuffered 0 9]"
if {[llength $unbuffered] > 0} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
}

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100

# Scan inputs: the flow's extraction read hold at the chains' first SI
# pins up to 34 ps above the sign-off's (runs R1 and S1), so their hold
# is repaired against an input that may come ECO_SCAN_EARLY ps earlier.
# This only adds to the flow's margin; the sign-off's SDC is unchanged.
set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$::env(ECO_SCAN_EARLY) [get_ports {scan_in[*]}]

hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
hold_report $reports/7_eco_hold_repaired.txt

legalize_changed $block
global_connect

# ------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------

set touched [changed_nets $block]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::inst_before $name] || [lindex [dict get $::inst_before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $changed new or resized cells, [llength $touched] nets to route again"

read_kept_parasitics $touched
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/7_eco_setup_estimate.txt
puts [format "eco: estimate before the route: setup %.1f ps, hold %.1f / %.1f ps" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# ------------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------------

# held_route.py routes the touched nets with every other wire held. With
# no net to route again, the routed wires stand as they are.
file delete -force $reports/7_eco_drc.rpt

proc prepare_route {round} {
  if {$round > 1} {
    return {}
  }
  return [lmap net $::touched {$net getName}]
}

proc route_report {round} {
  return $::reports/7_eco_drc.rpt
}

# From its third iteration on, R5's repair route kept the same few
# markers to its 64th. eco_clean.tcl routes their nets again, so twenty
# iterations serve here.
proc route_iterations {} {
  return 20
}

proc after_route {round report} {
  return 0
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

proc finish_stage {} {
  check_antennas -report_file $::reports/7_eco_antennas.txt
  write_db $::flow_dir/7_eco.odb

  set drc_count 0
  if {[file exists $::reports/7_eco_drc.rpt]} {
    set drc_count [regexp -all -line {^\s*violation type} [exec cat $::reports/7_eco_drc.rpt]]
  }

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/7_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/7_eco.spef
  }
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $::reports/7_eco_paths.txt
  hold_report $::reports/7_eco_hold_paths.txt
  report_check_types -max_slew -max_capacitance -violators > $::reports/7_eco_electrical.txt
  write_summary $::reports/7_eco_summary.txt \
    [list "DRC markers" $drc_count "ECO cells" $::changed "ECO nets" [llength $::touched]]
}
