# ------------------------------------------------------------------------
# eco_vt.tcl
# Threshold swaps on the routed, repaired block
# ------------------------------------------------------------------------
#
# In the kit's LEF an RVT, LVT and SLVT cell of one function and drive
# have the same outline, the same pin shapes and the same obstructions
# on every routing and cut layer; they differ in their implant layers
# only. A swap between them therefore keeps every wire and every access
# point, and needs no route. Each swap is checked against that rule
# (eco_vt_footprint.tcl) before it is made.
#
# Cells of the clock network are swapped only to bring a late port
# register back within its budget (section Port register clock
# arrival): a faster tree cell moves the arrival at every register below
# it. A slew miss on the clock network is logged and left for the
# sign-off.
#
# The stage reads the repair stage's database and its own extraction
# (7_eco_clean.spef), which holds for the swapped cells since no wire
# changes. A swap stands only if it does what it was made for and hold
# at both corners stays at or above VT_HOLD_MARGIN (or at its value
# before the stage, where that is lower); otherwise it is undone.

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/clock_pins.tcl
source [file dirname [info script]]/eco_vt_footprint.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports
read_db $flow_dir/7_eco_clean.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/7_eco_clean.spef
}

set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin  $::env(VT_HOLD_MARGIN)
set max_swaps    200
set log [open $reports/7_eco_vt_swaps.txt w]
puts $log "# threshold swaps of eco_vt.tcl: cell, old master, new master, reason"

# ------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------

set clock_nets  [clock_nets]
set clock_cells [clock_cells $clock_nets]
puts "eco_vt: [dict size $clock_nets] clock nets, [dict size $clock_cells] clock network cells kept as they are"

proc swap {inst master} {
  if {[dict exists $::clock_cells $inst]} {
    error "eco_vt: [$inst getName] is on the clock network"
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

proc hold_wns {} {
  return [list [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
set hold_start [hold_wns]
set hold_floor {}
foreach value $hold_start {
  lappend hold_floor [expr {min($value, $hold_margin)}]
}
proc hold_holds {} {
  foreach value [hold_wns] floor $::hold_floor {
    if {$value < $floor - 0.05} {
      return 0
    }
  }
  return 1
}

# Pins over their slew limit, read from the checker's own report; a
# line of it that is not understood stops the stage.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$|^Warning} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slack]
      continue
    }
    close $in
    error "eco_vt: unread line in $file: $line"
  }
  close $in
  return $pins
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/7_eco_vt_setup_before.txt
set slew_before [slew_violators $reports/7_eco_vt_slew_before.txt]
puts [format "eco_vt: before: setup %.1f ps, hold %.1f / %.1f ps, %d slew violators" \
        [sta::worst_slack -max -corner slow] {*}$hold_start [llength $slew_before]]

# ------------------------------------------------------------------------
# Port register clock arrival
# ------------------------------------------------------------------------

# Sign-off holds every register on a port path to within 5% of the
# clock period of the mean register arrival, at each corner. A tree
# buffer placed across a macro from its loads leaves the leaves at the
# far end of its net late. For the latest port register over the
# target (the budget less VT_PORT_MARGIN, at the slow and the fast
# corner), the tree buffers on its clock path below its clock gate are
# made SLVT one at a time, from the register up; a swap stands if it
# brings that register earlier by more than 0.5 ps and setup and hold
# hold. These are the only swaps on the clock network, and like the
# others they keep every wire. A register early by more than the target
# cannot be mended by a faster cell; it is logged and left for the
# sign-off.
set port_margin $::env(VT_PORT_MARGIN)

# Registers whose data pin an input port reaches or whose output
# reaches an output port, by instance name (the selection of cts.tcl)
proc port_register_names {} {
  set untimed {clk pclk rst_n presetn scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $untimed} {
      lappend inputs $port
    }
  }
  set names {}
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  if {![dict size $names]} {
    error "eco_vt: no register on a port path found"
  }
  return $names
}

# {pin_name {corner offset_ps ...}} for every port register clocked by
# clk, against the mean of all its registers
proc port_offsets {names} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} {
    error "eco_vt: no register arrival measured on clk"
  }
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $names [get_full_name [$pin instance]]]} {
      continue
    }
    foreach corner {slow fast} {
      dict set offsets [get_full_name $pin] $corner \
        [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
    }
  }
  return $offsets
}

# The latest offset of a pin over both corners
proc late_offset {offsets pin} {
  return [tcl::mathfunc::max {*}[dict values [dict get $offsets $pin]]]
}

# The tree buffers and inverters that drive a register clock pin, from
# the register up to the first clock gate or the clock port
proc tree_cells {pin_name} {
  set cells {}
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc swap_clock {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

set port_names [port_register_names]
set period     [get_property [get_clocks clk] period]
set port_target [expr {0.05 * $period - $port_margin}]
set port_swaps 0
set port_given_up {}
set setup_floor [expr {min([sta::worst_slack -max -corner slow], $setup_margin)}]
set offsets [port_offsets $port_names]
puts [format "eco_vt: %d port registers on clk, target %.1f ps from the mean" [dict size $offsets] $port_target]
foreach pin [dict keys $offsets] {
  foreach {corner offset} [dict get $offsets $pin] {
    if {$offset < -$port_target} {
      puts $log [format "# %s: %.1f ps early at %s, not mended by a swap" $pin $offset $corner]
    }
  }
}
for {set round 0} {$round < 40 && $port_swaps < 20} {incr round} {
  set late ""
  set late_value $port_target
  foreach pin [dict keys $offsets] {
    set value [late_offset $offsets $pin]
    if {$value > $late_value && $pin ni $port_given_up} {
      set late $pin
      set late_value $value
    }
  }
  if {$late eq ""} {
    break
  }
  set kept 0
  foreach inst [tree_cells $late] {
    set master [slvt_master $inst]
    if {$master eq ""} {
      continue
    }
    set old [[$inst getMaster] getName]
    swap_clock $inst $master
    set trial [port_offsets $port_names]
    set value [late_offset $trial $late]
    if {$value < $late_value - 0.5 && [hold_holds] && [sta::worst_slack -max -corner slow] >= $setup_floor - 0.05} {
      incr port_swaps
      set kept 1
      set offsets $trial
      puts $log [format "%s %s %s port register %s %.1f -> %.1f ps" [$inst getName] $old $master $late $late_value $value]
      break
    }
    swap_clock $inst $old
  }
  if {!$kept} {
    lappend port_given_up $late
    puts $log [format "# %s: %.1f ps late, no swap on its clock path brings it earlier" $late $late_value]
  }
}
set port_worst 0.0
foreach pin [dict keys $offsets] {
  foreach {corner offset} [dict get $offsets $pin] {
    set port_worst [expr {max($port_worst, abs($offset))}]
  }
}
puts [format "eco_vt: %d clock swaps, port registers within %.1f ps of the mean" $port_swaps $port_worst]

# ------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------

# For each endpoint under the margin, worst first, the cells of its
# worst data path are made SLVT one at a time, slowest stage first; a
# swap that does not raise the endpoint's slack, or that takes hold
# under its floor, is undone.
set swaps 0
set given_up {}
set clock_skipped {}
for {set pass 0} {$pass < 50 && $swaps < $max_swaps} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 \
              -endpoint_path_count 1 -sort_by_slack]
  set target ""
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {$pin ni $given_up} {
      set target $end
      break
    }
  }
  if {$target eq ""} {
    break
  }
  set end_pin   [get_property $target endpoint]
  set end_name  [get_full_name $end_pin]
  set start_pin [get_full_name [get_property $target startpoint]]
  # The path's pins run from the endpoint back through the clock tree;
  # the data path is the part before the startpoint.
  set stages {}
  set previous ""
  foreach pin [[$target path] pins] {
    set name [get_full_name $pin]
    if {$name eq $start_pin} {
      break
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [get_property $pin direction] eq "output"} {
      lappend stages $inst
    }
  }
  # The startpoint's own cell (clock to output) is a stage too.
  set start_inst [$block findInst [get_full_name [get_cells -of_objects [get_property $target startpoint]]]]
  if {$start_inst ne "NULL"} {
    lappend stages $start_inst
  }
  set improved 0
  foreach inst $stages {
    if {[dict exists $clock_cells $inst]} {
      if {![dict exists $clock_skipped $inst]} {
        dict set clock_skipped $inst 1
        puts $log "# [$inst getName]: on the clock network, not swapped"
      }
      continue
    }
    set master [slvt_master $inst]
    if {$master eq ""} {
      continue
    }
    set old    [[$inst getMaster] getName]
    set before [get_property $end_pin slack_max]
    swap $inst $master
    set after [get_property $end_pin slack_max]
    if {$after > $before + 0.1 && [hold_holds]} {
      incr swaps
      set improved 1
      puts $log [format "%s %s %s setup %s %.1f -> %.1f ps" [$inst getName] $old $master $end_name $before $after]
      if {$after >= $setup_margin} {
        break
      }
    } else {
      swap $inst $old
    }
  }
  if {!$improved} {
    lappend given_up $end_name
    puts $log "# $end_name: no swap on its worst path raises its slack"
  }
}

# ------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------

# The driver of each pin over its slew limit is made SLVT; the swap
# stands if the pin meets its limit afterwards and setup and hold hold.
# A pin on the clock network keeps its driver.
set clock_misses 0
foreach item [slew_violators $reports/7_eco_vt_slew_scan.txt] {
  lassign $item pin_name slack
  set pin [get_pins -quiet $pin_name]
  set db_net NULL
  if {[llength $pin] == 1} {
    set db_net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {[dict exists $clock_nets $db_net]} {
    incr clock_misses
    set miss [format "%s on clock net %s, %.1f ps over" $pin_name [$db_net getName] [expr {-$slack}]]
    puts $log "# $miss: left for the sign-off, not swapped"
    puts "eco_vt: $miss, left for the sign-off"
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts $log "# $pin_name: no single driver pin"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {[dict exists $clock_cells $inst]} {
    puts $log "# $pin_name: its driver [$inst getName] is on the clock network, not swapped"
    continue
  }
  set master [slvt_master $inst]
  if {$master eq ""} {
    puts $log "# $pin_name: its driver [$inst getName] has no SLVT swap"
    continue
  }
  set old [[$inst getMaster] getName]
  set setup_before [sta::worst_slack -max -corner slow]
  swap $inst $master
  set still 0
  foreach left [slew_violators $reports/7_eco_vt_slew_scan.txt] {
    if {[lindex $left 0] eq $pin_name} {
      set still 1
    }
  }
  set setup_after [sta::worst_slack -max -corner slow]
  if {!$still && [hold_holds] && $setup_after >= min($setup_before, $setup_margin) - 0.05} {
    incr swaps
    puts $log [format "%s %s %s slew %s %.1f ps over" [$inst getName] $old $master $pin_name [expr {-$slack}]]
  } else {
    swap $inst $old
    puts $log "# $pin_name: the SLVT driver [$inst getName] does not meet it or costs setup or hold; undone"
  }
}
file delete $reports/7_eco_vt_slew_scan.txt
close $log

# ------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------

write_db $flow_dir/7_eco_vt.odb

set slew_after [slew_violators $reports/7_eco_vt_electrical.txt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/7_eco_vt_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_eco_vt_hold_paths.txt
puts [format "eco_vt: after %d swaps: setup %.1f ps, hold %.1f / %.1f ps, %d slew violators" \
        $swaps [sta::worst_slack -max -corner slow] {*}[hold_wns] [llength $slew_after]]
report_clock_pins $reports/7_eco_vt_clock_pins.txt
write_summary $reports/7_eco_vt_summary.txt \
  [list "VT swaps" $swaps "clock swaps for port registers" $port_swaps \
     "port register offset (ps)" [format %.1f $port_worst] "slew violators" [llength $slew_after] \
     "clock slew misses left" $clock_misses]
