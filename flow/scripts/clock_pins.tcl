# ------------------------------------------------------------------------
# clock_pins.tcl
# Slew and arrival at clock gate and macro clock pins
# ------------------------------------------------------------------------

# The limit that the slew check applies to one pin, read from the
# checker's own report of its net.
proc clock_pin_limit {pin} {
  set name [get_full_name $pin]
  set text [report_check_types -max_slew -verbose -net [get_full_name [get_nets -of_objects $pin]] -digits 2]
  set limit ""
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+) } $line -> current]} {
      set found [expr {$current eq $name}]
    } elseif {$found && [regexp {^max slew\s+([-0-9.]+)} $line -> value]} {
      set limit $value
      break
    }
  }
  if {$limit eq ""} {
    error "clock_pins: no slew limit reported for $name"
  }
  return $limit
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
    foreach pin [get_pins -quiet [get_full_name $cell]/*] {
      if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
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
