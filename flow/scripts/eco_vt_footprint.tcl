# ------------------------------------------------------------------------
# eco_vt_footprint.tcl
# Footprint and clock network rules of the threshold swaps
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Footprints
# ------------------------------------------------------------------------

# The shapes of a master that the router sees: outline, pins and the
# obstructions on routing and cut layers, each as layer and box.
proc routed_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# The SLVT master of the same function and drive, or "" where there is
# none, the cell is SLVT already, or the footprints differ.
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$faster eq "NULL"} {
    return ""
  }
  if {[routed_shapes [$inst getMaster]] ne [routed_shapes $faster]} {
    puts "eco_vt: $name and [$faster getName] differ on a routed layer; [$inst getName] is left"
    return ""
  }
  return [$faster getName]
}

# ------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------

# The nets of the clock network, as a dict keyed by dbNet: those that
# STA's clock search reaches from the clock sources of the constraints
# read, through buffers and clock gates, and those that the tree builder
# marked CLOCK. Without a clock, or with no clock net found, the network
# is unknown and the stage stops.
proc clock_nets {} {
  if {![llength [all_clocks]]} {
    error "eco_vt: no clock is defined, so the clock network is unknown"
  }
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set nets $net 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets $net 1
    }
  }
  if {![dict size $nets]} {
    error "eco_vt: no net of the clock network found"
  }
  return $nets
}

# The cells whose output drives a clock net, and the tree builder's
# dummy loads (a clock net on the input, no output connected), as a
# dict keyed by dbInst
proc clock_cells {nets} {
  set cells {}
  dict for {net flag} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [open_outputs $inst]} {
        dict set cells $inst 1
      }
    }
  }
  return $cells
}

proc open_outputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
