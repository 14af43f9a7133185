# ------------------------------------------------------------------------
# rm11_route.tcl
# Detailed route, extraction and timing of the ECO's changed nets
# ------------------------------------------------------------------------
#
# Run under held_route.py, which routes the nets that prepare_route names
# with every other wire held, as eco.tcl and eco_clean.tcl are. In its
# first pass (RM11_ROUTE_PASS = route) the nets that rm11_grt.tcl gave
# new guides are routed, the nets at the markers left then get a new
# global route and are routed again (up to three rounds, as in
# eco_clean.tcl), and the block is timed on its extracted wires. Where
# setup, hold, slew or capacitance misses, a second pass (repair) in a
# new session repairs the changed nets on those wires and routes what it
# changed; the database is read again for it, since extraction drops the
# router's patches. Each pass leaves rm11_route.odb and .spef, and 1 or 0
# in rm11_route_met.txt.

source [file dirname [info script]]/rm11_common.tcl

set pass $::env(RM11_ROUTE_PASS)
read_db $eco_dir/[expr {$pass eq "route" ? "rm11_grt.odb" : "rm11_route.odb"}]
set block [ord::get_db_block]
read_keys

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set in [open $eco_dir/rm11_rerouted.txt]
set rerouted [split [string trim [read $in]] \n]
close $in

# ------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------

proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}

proc marker_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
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

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# A net loses its wires and is marked for the incremental global route.
proc unroute {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend ::rerouted [$net getName]
}

proc electrical_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  return [regexp -all -line {VIOLATED} [exec cat $file]]
}

proc timing_met {} {
  return [expr {[sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min -corner slow] >= 0 &&
                [sta::worst_slack -min -corner fast] >= 0 &&
                [electrical_misses $::reports/rm11_route_electrical.txt] == 0}]
}

# ------------------------------------------------------------------------
# Repair on the extracted wires
# ------------------------------------------------------------------------

set first_nets {}
if {$pass eq "route"} {
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend first_nets $name
    }
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/rm11_route.spef
  }
  puts [timing_line "rm11_route: before the repair round (extracted)"]
  foreach inst [$block getInsts] {
    set routed_key([$inst getName]) [inst_key $inst]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set routed_net([$net getName]) [net_key $net]
    }
  }
  global_route -start_incremental
  set changed [changed_nets $block]
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]
  lock_placed $block
  hold_to_changed $block $changed
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$::env(ECO_SCAN_EARLY) [get_ports {scan_in[*]}]
  hold_cells
  repair_timing -hold -hold_margin $::env(RM11_HOLD_MARGIN)
  release_all $block
  legalize_changed $block
  global_connect

  # Nets of this round: new pins, or a cell that moved or changed master
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![info exists routed_net($name)] || $routed_net($name) ne [net_key $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {![info exists routed_key($cell)] || $routed_key($cell) ne [inst_key [$iterm getInst]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      unroute $net
      lappend first_nets $name
    }
  }
  global_route -end_incremental -congestion_report_file $reports/rm11_route_congestion.rpt
  puts "rm11_route: repair round, [llength $first_nets] nets to route again"
}

# ------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------

# Round 1 routes the changed nets, rounds 2 to 4 the nets at the markers
# of the round before.
set report  {}
set markers 0
set rounds  0

proc prepare_route {round} {
  if {$round == 1} {
    return $::first_nets
  }
  if {$::markers == 0 || $round > 4} {
    return {}
  }
  set names [marker_nets $::report]
  if {![llength $names]} {
    error "rm11_route: $::markers markers but no net named in $::report"
  }
  global_route -start_incremental
  set routed {}
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "rm11_route: no net $name"
    }
    if {![$net isSpecial]} {
      unroute $net
      lappend routed [$net getName]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/rm11_route_congestion.rpt
  return $routed
}

proc route_report {round} {
  return $::reports/rm11_route_${::pass}_drc_$round.rpt
}

proc route_iterations {} {
  return 20
}

proc after_route {round report} {
  set ::report  $report
  set ::markers [marker_count $report]
  set ::rounds  $round
  puts "rm11_route: $::pass round $round, $::markers markers"
  return [expr {$::markers > 0 && $round < 4}]
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

proc finish_stage {} {
  global block eco_dir reports pass rerouted
  write_db $eco_dir/rm11_route.odb
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $eco_dir/rm11_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/rm11_route.spef
  }
  puts [timing_line "rm11_route: after the $pass pass (extracted)"]

  # Nets of cells whose pins had no access point, which held_route.py
  # routed as well
  if {[info exists ::env(STAGE_LOG)] && [file exists $::env(STAGE_LOG)]} {
    foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} [exec cat $::env(STAGE_LOG)]] {
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend rerouted [[$iterm getNet] getName]
          }
        }
      }
    }
  }
  check_antennas -report_file $reports/rm11_route_antennas.txt
  set out [open $eco_dir/rm11_rerouted.txt w]
  puts $out [join [lsort -unique $rerouted] \n]
  close $out
  set out [open $eco_dir/rm11_route_met.txt w]
  puts $out [timing_met]
  close $out

  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/rm11_route_paths.txt
  hold_report $reports/rm11_route_hold_paths.txt
  set misses [electrical_misses $reports/rm11_route_electrical.txt]
  write_summary $reports/rm11_route_${pass}_summary.txt [list "pass" $pass "DRC markers" $::markers \
    "marker rounds" [expr {max(0, $::rounds - 1)}] "slew and cap misses" $misses \
    "nets routed again" [llength [lsort -unique $rerouted]]]
}
