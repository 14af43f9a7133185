# ------------------------------------------------------------------------
# clock_pins.tcl
# Slew and arrival at clock gate and macro clock pins
# ------------------------------------------------------------------------

# The max_transition of a pin in its slow-corner Liberty (the pin's own
# or the library default), in ps. No SDC of the block sets one.
proc clock_pin_limit {pin} {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name  [lindex [split [get_full_name $pin] /] end]
  if {[info exists ::clock_pin_limits($cell_name/$pin_name)]} {
    return $::clock_pin_limits($cell_name/$pin_name)
  }
  if {$cell_name in $::macro_cells} {
    set file $::lib_dir/$cell_name.lib
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell_name -> flavour]} {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    set file [lindex [lsort [glob $::lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]] 0]
  } else {
    error "clock_pins: no Liberty known for $cell_name"
  }
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "clock_pins: no time unit in $file"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set limit ""
  regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit
  if {![regexp -indices "cell\\s*\\($cell_name\\)" $text where]} {
    error "clock_pins: $cell_name not in $file"
  }
  set start [lindex $where 0]
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {[regexp -indices "pin\\s*\\($pin_name\\)" $body where]} {
    set pin_body [string range $body [lindex $where 0] end]
    set next [string first "pin" $pin_body 5]
    if {$next > 0} {
      set pin_body [string range $pin_body 0 $next]
    }
    regexp {max_transition\s*:\s*([0-9.]+)} $pin_body -> limit
  }
  if {$limit eq ""} {
    error "clock_pins: no max_transition for $cell_name/$pin_name in $file"
  }
  set ::clock_pin_limits($cell_name/$pin_name) [expr {$limit * $scale}]
  return $::clock_pin_limits($cell_name/$pin_name)
}

# Clock input pins of every clock gate and every macro
proc gate_and_macro_clock_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    lappend pins [get_pins [get_full_name $cell]/CLK]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Register clock pins that launch into a macro's inputs
proc macro_feed_arrivals {macro} {
  set inputs {}
  foreach pin [get_pins -quiet $macro/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set arrivals {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [string match fake* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -quiet $name/CLK] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Writes the table and returns {worst_margin_percent worst_pin}
proc report_clock_pins {file} {
  set out [open $file w]
  puts $out [format "%-52s %8s %8s %7s %9s" pin "slew" "limit" "margin" "arrival"]
  set worst_margin 100.0
  set worst_pin -
  foreach pin [gate_and_macro_clock_pins] {
    set slew   [get_property $pin slew_max]
    set limit  [clock_pin_limit $pin]
    set margin [expr {100.0 * ($limit - $slew) / $limit}]
    if {$margin < $worst_margin} {
      set worst_margin $margin
      set worst_pin [get_full_name $pin]
    }
    puts $out [format "%-52s %8.1f %8.1f %6.1f%% %9.1f" [get_full_name $pin] $slew $limit $margin \
                 [get_property $pin arrival_max_rise]]
  }
  puts $out ""
  puts $out "Macro clock arrival against the registers that feed the macro (ps, SS)"
  puts $out [format "%-24s %9s %9s %9s %7s" macro "macro" "earliest" "latest" "feeds"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getName]
    set clock_arrival -
    foreach pin [get_pins -quiet $macro/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        set clock_arrival [format %.1f [get_property $pin arrival_max_rise]]
      }
    }
    set feeds [macro_feed_arrivals $macro]
    if {[llength $feeds]} {
      puts $out [format "%-24s %9s %9.1f %9.1f %7d" $macro $clock_arrival \
                   [tcl::mathfunc::min {*}$feeds] [tcl::mathfunc::max {*}$feeds] [llength $feeds]]
    } else {
      puts $out [format "%-24s %9s %9s %9s %7d" $macro $clock_arrival - - 0]
    }
  }
  puts $out ""
  puts $out [format "worst clock pin slew margin %.1f%% at %s" $worst_margin $worst_pin]
  close $out
  puts [format "clock pins: worst slew margin %.1f%% at %s" $worst_margin $worst_pin]
  return [list $worst_margin $worst_pin]
}
