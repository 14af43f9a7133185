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

# The sign-off's report writes names without the database's escapes
proc find_net {name} {
  foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# The repair stage's router can stall with markers where new cells meet
# old wires (336 on R5, unchanged from its third iteration to its 64th),
# because it reroutes only the nets that the repair touched. Every net at
# a marker, old or new, loses its wires and gets a new global route, and
# held_route.py routes them again with every other wire held, up to three
# rounds.
#
# The router does not judge end-of-line and corner rules where a held
# wire owns the end, and the sign-off's routing check found such markers
# between nets of the repair route and held wires (15 in S14, and 2 in
# S15 with the listed nets' neighbours free). The first round therefore
# routes the nets at the repair route's markers and any listed in
# flow/eco_clean_nets.txt (the sign-off's markers on this flow's
# database, scripts/routing_marker_nets.py) with every net within
# CLEAN_NEAR_UM of them an ordinary net; route.mk sets it over the die's
# size, so that no wire is held and the router judges every wire in
# full, as in the route stage. A repair route with no marker and an
# empty list is passed on as it is.
set clean_report $reports/7_eco_drc.rpt
set listed {}
set list_file $::env(CLEAN_NETS)
set in [open $list_file]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend listed $line
  }
}
close $in
set markers [marker_count $clean_report]
set rounds  0
puts "eco_clean: $markers markers after the repair route, [llength $listed] nets listed in $list_file"

proc prepare_route {round} {
  if {$round > 3 || ($::markers == 0 && ($round > 1 || ![llength $::listed]))} {
    return {}
  }
  set names [marker_nets $::clean_report]
  if {$::markers > 0 && ![llength $names]} {
    error "eco_clean: $::markers markers but no net named in $::clean_report"
  }
  if {$round == 1} {
    set names [lsort -unique [concat $names $::listed]]
  }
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
  set ::clean_report $report
  set ::markers [marker_count $report]
  set ::rounds  $round
  puts "eco_clean: round $round, $::markers markers"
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
