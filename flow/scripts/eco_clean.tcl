# ------------------------------------------------------------------------
# eco_clean.tcl
# Route again the nets at the repair route's markers
# ------------------------------------------------------------------------
#
# Sourced by held_route.py, which calls the procs at the end.

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
read_db $flow_dir/7_eco.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The nets named by each marker of a router report
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set nets $name 1
      }
    }
  }
  close $in
  return [dict keys $nets]
}

proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# The router's check in a held route does not judge end-of-line and
# corner rules where a held wire owns the end, so each round is judged
# again by the router's own check on the written database, in a session
# of its own, where every net is an ordinary one.
proc full_check {odb report} {
  set block_box [$::block getDieArea]
  set box [list [$block_box xMin] [$block_box yMin] [$block_box xMax] [$block_box yMax]]
  exec env CHECK_ODB=$odb CHECK_REPORT=$report CHECK_BOX=$box \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::script_dir/drc_check.tcl >@ stdout 2>@ stderr
  if {![file exists $report]} {
    error "eco_clean: the check wrote no report $report"
  }
  return [marker_count $report]
}

# The repair stage's router can stall with markers where new cells meet
# old wires (336 on R5, unchanged from its third iteration to its 64th),
# because it reroutes only the nets that the repair touched. Every net at
# a marker, old or new, loses its wires and gets a new global route, and
# held_route.py routes them again with every other wire held, up to three
# rounds.
set script_dir [file dirname [info script]]
set router_report $reports/7_eco_drc.rpt
set clean_report  $reports/7_eco_check.rpt
set markers [full_check $flow_dir/7_eco.odb $clean_report]
set marker_names [marker_nets $clean_report]
set rounds  0
puts "eco_clean: [marker_count $router_report] markers in the repair route's report, $markers in the check of 7_eco.odb"

proc prepare_route {round} {
  if {$::markers == 0 || $round > 3} {
    return {}
  }
  set routed {}
  foreach name $::marker_names {
    set net [find_net $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend routed $name
    }
  }
  if {![llength $routed]} {
    puts "eco_clean: $::markers markers in $::clean_report name no signal net, none is routed again"
    return {}
  }
  set names $routed
  global_route -start_incremental
  set routed {}
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "eco_clean: no net $name"
    }
    if {[$net isSpecial]} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend routed [$net getName]
  }
  global_route -end_incremental -congestion_report_file $::reports/7_eco_clean_congestion.rpt
  return $routed
}

proc route_report {round} {
  return $::reports/7_eco_clean_drc_$round.rpt
}

proc route_iterations {} {
  return 20
}

proc after_route {round report} {
  set round_odb $::flow_dir/7_eco_clean_round.odb
  write_db $round_odb
  set ::clean_report $::reports/7_eco_clean_check_$round.rpt
  set ::markers [full_check $round_odb $::clean_report]
  file delete $round_odb
  set ::marker_names [marker_nets $::clean_report]
  set ::rounds $round
  puts "eco_clean: round $round, [marker_count $report] markers in the router's report, $::markers in the check"
  return [expr {$::markers > 0 && $round < 3}]
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

proc finish_stage {} {
  write_db $::flow_dir/7_eco_clean.odb

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/7_eco_clean.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/7_eco_clean.spef
  }
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $::reports/7_eco_clean_paths.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $::reports/7_eco_clean_hold_paths.txt
  write_summary $::reports/7_eco_clean_summary.txt [list "DRC markers" $::markers "rounds" $::rounds]
}
