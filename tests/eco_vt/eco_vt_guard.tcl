# ------------------------------------------------------------------------
# eco_vt_guard.tcl
# Swap rules of eco_vt.tcl on doctored cells
# ------------------------------------------------------------------------

set scripts [file normalize [file join [file dirname [info script]] .. .. flow scripts]]
set failures {}
set temp [exec mktemp -d -t eco_vt_guard.XXXXXX]

proc fail {message} {
  lappend ::failures $message
}

# ------------------------------------------------------------------------
# Doctored LEF
# ------------------------------------------------------------------------

# Moves the first rectangle on layer of one section ("PIN name" or OBS)
# of one macro by dx um; returns the lines and the count moved.
proc move_shape {lines macro section layer dx} {
  set out {}
  set moved 0
  set in_macro 0
  set in_section 0
  set in_layer 0
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set in_macro [expr {[lindex $words 1] eq $macro}]
        set in_section 0
      }
      PIN {
        set in_section [expr {$in_macro && "PIN [lindex $words 1]" eq $section}]
        set in_layer 0
      }
      OBS {
        set in_section [expr {$in_macro && $section eq "OBS"}]
        set in_layer 0
      }
      LAYER {
        set in_layer [expr {$in_section && [lindex $words 1] eq $layer}]
      }
      RECT {
        if {$in_layer && !$moved} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          set indent [string range $line 0 [string first RECT $line]-1]
          set line [format "%sRECT %.3f %s %.3f %s ;" $indent [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1]
          incr moved
        }
      }
    }
    lappend out $line
  }
  return [list $out $moved]
}

# Elements of list a that list b lacks, counted as a multiset
proc only_in {a b} {
  set left {}
  foreach item $a {
    set index [lsearch -exact $b $item]
    if {$index < 0} {
      lappend left $item
    } else {
      set b [lreplace $b $index $index]
    }
  }
  return $left
}

# slvt_master with the lines that it prints
proc slvt_master_said {inst} {
  set ::said {}
  rename ::puts ::tcl_puts
  proc ::puts {args} {
    lappend ::said [lindex $args end]
    ::tcl_puts {*}$args
  }
  try {
    set master [slvt_master $inst]
  } finally {
    rename ::puts {}
    rename ::tcl_puts ::puts
  }
  return [list $master $::said]
}

set code [catch {
  source $scripts/libraries.tcl
  source $scripts/eco_vt_footprint.tcl

  set lef_dir $platform_dir/lef
  foreach vt {R L SL} {
    set found [glob -nocomplain $lef_dir/asap7sc7p5t_28_${vt}_1x_*.lef]
    if {[llength $found] != 1} {
      error "expected one $vt cell LEF in $lef_dir, found [llength $found]"
    }
    set cell_lef($vt) [lindex $found 0]
  }

  # One pin shape and one obstruction shape are moved by one M1 half
  # pitch in the SLVT copy; every other cell stays as the kit has it.
  set moves {
    INVx2_ASAP7_75t_SL  {PIN A} M1 0.018
    AND2x2_ASAP7_75t_SL OBS     M1 0.018
  }
  set in [open $cell_lef(SL)]
  set lines [split [read $in] \n]
  close $in
  foreach {macro section layer dx} $moves {
    lassign [move_shape $lines $macro $section $layer $dx] lines moved
    if {$moved != 1} {
      error "$macro $section: $moved shapes moved on $layer in the copy"
    }
  }
  set doctored $temp/[file tail $cell_lef(SL)]
  set out [open $doctored w]
  puts -nonewline $out [join $lines \n]
  close $out

  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $cell_lef(R)
  read_lef $cell_lef(L)
  read_lef $doctored

  # ------------------------------------------------------------------------
  # Block
  # ------------------------------------------------------------------------

  # A gated clock tree with a dummy load, and data cells of both
  # doctored and untouched masters, in RVT and LVT
  set netlist $temp/eco_vt_guard.v
  set out [open $netlist w]
  puts $out {
module eco_vt_guard (clk, enable, scan_enable, a, b, c, y, z, q);
  input clk, enable, scan_enable, a, b, c;
  output y, z, q;
  wire clk_tree, clk_gated, clk_leaf, enable_buffered, a_inverted;
  BUFx12f_ASAP7_75t_R  u_clock_buffer (.A(clk), .Y(clk_tree));
  ICGx1_ASAP7_75t_R    u_clock_gate (.CLK(clk_tree), .ENA(enable_buffered), .SE(scan_enable), .GCLK(clk_gated));
  BUFx12f_ASAP7_75t_R  u_leaf_buffer (.A(clk_gated), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk_leaf), .D(y), .QN(q));
  INVx1_ASAP7_75t_R    u_dummy_load (.A(clk_leaf), .Y());
  BUFx2_ASAP7_75t_R    u_enable_buffer (.A(enable), .Y(enable_buffered));
  INVx2_ASAP7_75t_R    u_pin_moved (.A(a), .Y(a_inverted));
  AND2x2_ASAP7_75t_L   u_obstruction_moved (.A(a_inverted), .B(b), .Y(y));
  AO21x1_ASAP7_75t_L   u_untouched (.A1(a), .A2(b), .B(c), .Y(z));
endmodule
}
  close $out
  read_verilog $netlist
  link_design eco_vt_guard
  set block [ord::get_db_block]

  # ------------------------------------------------------------------------
  # Footprints
  # ------------------------------------------------------------------------

  # The doctored pairs differ in the moved shape alone, so a refusal
  # comes from it and not from the kit.
  foreach {inst_name master_name section} {
    u_pin_moved         INVx2_ASAP7_75t_SL  A
    u_obstruction_moved AND2x2_ASAP7_75t_SL OBS
  } {
    set inst [$block findInst $inst_name]
    set shapes      [routed_shapes [$inst getMaster]]
    set slvt_shapes [routed_shapes [[ord::get_db] findMaster $master_name]]
    set before [only_in $shapes $slvt_shapes]
    set after  [only_in $slvt_shapes $shapes]
    if {[llength $before] != 1 || [llength $after] != 1
        || [lindex $before 0 0] ne $section || [lindex $after 0 0] ne $section} {
      fail "$inst_name: the copy differs in {$before} and {$after}, not in one $section shape"
    }
  }

  foreach {inst_name expected} {
    u_pin_moved         ""
    u_obstruction_moved ""
    u_enable_buffer     BUFx2_ASAP7_75t_SL
    u_untouched         AO21x1_ASAP7_75t_SL
  } {
    set inst [$block findInst $inst_name]
    set name [[$inst getMaster] getName]
    lassign [slvt_master_said $inst] master said
    if {$master ne $expected} {
      fail "$inst_name ($name): slvt_master gave \"$master\", expected \"$expected\""
    }
    if {$expected eq ""} {
      regexp {^(.*)_ASAP7_75t_} $name -> base
      if {![string match "*$name and ${base}_ASAP7_75t_SL differ*$inst_name*" $said]} {
        fail "$inst_name: the refusal does not name $name and ${base}_ASAP7_75t_SL"
      }
    }
  }

  # ------------------------------------------------------------------------
  # Clock network
  # ------------------------------------------------------------------------

  # Without a clock the network is unknown, which must stop the stage.
  if {![catch {clock_nets}]} {
    fail "clock_nets ran without a clock"
  }

  create_clock -name clk -period 1176 [get_ports clk]
  set clock_cells {}
  foreach inst [dict keys [clock_cells [clock_nets]]] {
    lappend clock_cells [$inst getName]
  }
  set clock_cells [lsort $clock_cells]
  set expected {u_clock_buffer u_clock_gate u_dummy_load u_leaf_buffer}
  if {$clock_cells ne $expected} {
    fail "clock network cells {$clock_cells}, expected {$expected}"
  }
} message]

file delete -force $temp
if {$code} {
  fail "error: $message"
}
if {[llength $failures]} {
  puts "eco_vt guard: FAIL: [join $failures {; }]"
  exit 1
}
puts "eco_vt guard: PASS: both doctored pairs refused and named, both untouched pairs swapped, clock network cells {$clock_cells}"
exit 0
