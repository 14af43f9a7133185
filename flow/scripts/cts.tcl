# ------------------------------------------------------------------------
# cts.tcl
# Clock trees and timing repair at both corners
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/clock_pins.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports
read_db $flow_dir/5_place.odb
set block [ord::get_db_block]

read_sdc $::env(SDC_FILE)

source $platform_dir/setRC.tcl
# The platform's clock estimate (51 ohm/um) is the M2 figure; the trees
# run on M5 and above.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]

# ------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------

# Every macro clock pin sits behind a gate of its own in its wrapper. The
# tree builder would put those gates on a tree of their own, balanced
# with long delay chains, and the gate alone cannot drive the macro's
# 26 fF clock pin. The gates are taken off the tree here and hung on the
# register tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_clock]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend macro_gates [$driver getInst] $pin
      }
    }
  }
}
puts "macro clock gates: [expr {[llength $macro_gates] / 2}]"

foreach {gate pin} $macro_gates {
  [$gate findITerm CLK] disconnect
}

# ------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------

# One BUFx12 class in LVT for both trees, with a BUFx16 at the root.
set clock_buffer BUFx12f_ASAP7_75t_L
set root_buffer  BUFx16f_ASAP7_75t_L

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Balance of free and gated registers
# ------------------------------------------------------------------------

# The builder balances the free register tree against the gated
# branches with a delay chain at its root, which overshoots here and
# leaves the port registers late on the mean. Chain buffers (single
# load) are bypassed from the root down until the port registers are
# centred on the mean arrival within one buffer delay.
proc port_registers {} {
  set untimed {clk pclk rst_n presetn scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $untimed} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  return $registers
}

# {corner {lowest highest pin}}: port register offsets from the mean
proc port_register_offsets {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  foreach corner [dict keys $means] {
    set mean [dict get $means $corner]
    set low  0.0
    set high 0.0
    set late -
    dict for {pin corners} $pins {
      if {![dict exists $registers [get_full_name [$pin instance]]]} {
        continue
      }
      set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
      set low [expr {min($low, $offset)}]
      if {$offset > $high} {
        set high $offset
        set late $pin
      }
    }
    dict set found $corner [list $low $high $late]
  }
  return $found
}

# The single-load buffers between the clock port and a register pin
proc chain_buffers {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set chain {}
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] == 2} {
      set chain [linsert $chain 0 $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc bypass_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set registers [port_registers]
set step 18.0
for {set round 0} {$round < 20} {incr round} {
  lassign [dict get [port_register_offsets clk $registers] slow] low high late
  puts [format "port registers on clk: %.1f to %.1f ps from the mean" $low $high]
  if {$high + $low < $step || $late eq "-"} {
    break
  }
  set chain [chain_buffers $late]
  if {![llength $chain]} {
    break
  }
  puts "bypass [[lindex $chain 0] getName]"
  bypass_buffer [lindex $chain 0]
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------
# Macro clocks on the register tree
# ------------------------------------------------------------------------

# Each macro gate takes its clock from the free register tree net whose
# arrival, plus its branch, the gate and a BUFx12 before the macro pin,
# lands nearest the mean register arrival. Distance costs 0.5 ps/um.
set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure clk] 2] slow]]
set macro_delay 65.0
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend tree_nets $output $inst
      lappend pending $output
    }
  }
}

# The gates of one tree net get a branch of their own: BUFx12 repeaters
# from the net's driver to the gates' centre, one every 60 um. Hung on
# the tree net directly, four top-edge gates 140 um from their driver
# met the 320 ps clock pin slew limit by 0.5 ps (run S6). 60 um of M5
# behind a BUFx12 keeps every branch wire well under that limit, at
# about 18 ps a repeater.
set branch_segment 60.0
set branch_delay   18.0
proc branch_repeaters {distance} {
  return [expr {max(1, int(ceil($distance / $::branch_segment)))}]
}

set dbu [$block getDbUnitsPerMicron]
set branches {}
foreach {gate pin} $macro_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  foreach {net driver} $tree_nets {
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set branch [expr {[branch_repeaters $distance] * $branch_delay}]
    set cost [expr {abs($arrival + $branch + $macro_delay - $mean) + 0.5 * $distance}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net $driver $arrival $distance]
    }
  }
  lassign $best cost net driver arrival distance
  [$gate findITerm CLK] connect $net
  dict lappend branches [$net getName] $gate
  puts [format "%-36s on %-34s %6.1f ps  %5.1f um" [$gate getName] [$net getName] $arrival $distance]
}
estimate_parasitics -placement

set branch_index 0
dict for {net_name gates} $branches {
  set driver {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set centre_x 0.0
  set centre_y 0.0
  set loads {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set centre_x [expr {$centre_x + $x / double([llength $gates])}]
    set centre_y [expr {$centre_y + $y / double([llength $gates])}]
    lappend loads [get_pins [$gate getName]/CLK]
  }
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
  set count [branch_repeaters $distance]
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {($driver_x + ($centre_x - $driver_x) * $k / double($count)) / double($dbu)}]
    set y [expr {($driver_y + ($centre_y - $driver_y) * $k / double($count)) / double($dbu)}]
    set name macro_branch_${branch_index}_$k
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $x $y] -buffer_name $name]
    set loads [get_pins [get_full_name $buffer]/A]
    estimate_parasitics -placement
  }
  puts [format "branch %d from %s: %d gates, %.1f um, %d repeaters" $branch_index [$driver getName] \
          [llength $gates] $distance $count]
  incr branch_index
}
estimate_parasitics -placement

foreach {gate pin} $macro_gates {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pin -location $location \
    -buffer_name macro_clkbuf_[string map {/ _ . _} [$gate getName]]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------

# The port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/6_cts_skew.txt
report_clock_latency -digits 1 > $reports/6_cts_latency.txt

# Port register offsets from each clock's mean arrival, the figure that
# sign-off holds to 5% of the period
proc report_port_registers {file registers} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %10s %10s %s" clock corner "low (ps)" "high (ps)" "latest"]
  foreach clock {clk pclk} {
    dict for {corner figures} [port_register_offsets $clock $registers] {
      lassign $figures low high late
      puts $out [format "%-6s %-6s %10.1f %10.1f %s" $clock $corner $low $high \
        [expr {$late eq "-" ? "-" : [get_full_name $late]}]]
    }
  }
  close $out
  puts [exec cat $file]
}

report_port_registers $reports/6_cts_port_registers.txt $registers

# ------------------------------------------------------------------------
# Repair in functional mode
# ------------------------------------------------------------------------

# scan_en and test_mode are constants under both modes' case analysis,
# so repair_design leaves them unbuffered (13,122 scan enables on one
# port, which also stalls global routing). The case analysis is lifted
# for this repair alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Setup keeps 10 ps for the step from placement estimates to extracted
# wires.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold buffers stay in RVT, so that they neither add to the SLVT share
# nor lose their delay. The HB delay cells are freed for this step only.
# Every fakeram input needs about 50 ps of hold, which these meet in
# fewer cells than BUFx2 chains.
set hold_margin 15

# Scan inputs: the sign-off chooses the port budgets' reference register
# with one corner loaded, and the flow's two-corner session another, so
# the flow read hold at the chains' first SI pins 34 ps better than the
# sign-off did (runs R1 and S4). Their hold is repaired here against an
# input SCAN_EARLY ps earlier. This only adds to the flow's margin; the
# sign-off's SDC is unchanged.
set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$::env(SCAN_EARLY) [get_ports {scan_in[*]}]

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set fast_cells  [get_lib_cells {*/*_ASAP7_75t_SL */*_ASAP7_75t_L}]
unset_dont_use $delay_cells
set_dont_use $fast_cells
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/6_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_cts_hold_paths.txt
report_port_registers $reports/6_cts_port_registers.txt $registers
report_clock_pins $reports/6_cts_clock_pins.txt
write_summary $reports/6_cts_summary.txt

write_db $flow_dir/6_1_cts.odb
