# ------------------------------------------------------------------------
# eco_common.tcl
# What the repair stages on the routed block share
# ------------------------------------------------------------------------

# A cell's master, place and orientation.
proc inst_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A net's pins, sorted.
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets whose pins changed, or one of whose cells moved, turned or
# changed master, against the dicts ::inst_before and ::net_before.
proc changed_nets {block} {
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::inst_before $name] || [dict get $::inst_before $name] ne [inst_key $inst]} {
      dict set moved $name 1
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::net_before $name] || [dict get $::net_before $name] ne [net_key $net]} {
      lappend found $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Worst and total hold slack at each corner, then the worst paths.
proc hold_report {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "hold WNS %s %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $out
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $file
}

# Hold buffers as in the tree stage: RVT, with the HB delay cells freed.
proc hold_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]
  set_dont_use [get_lib_cells {*/*_ASAP7_75t_SL */*_ASAP7_75t_L}]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
}

# Every placed cell is locked ahead of a repair, so that no legalization
# inside it moves a cell that keeps its master.
proc lock_placed {block} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Only the new and resized cells move in legalization; then every cell
# but the macros is placed again. A new cell keeps one site clear on
# each side: abutting a routed cell, it changes that cell's pin access,
# and the router then stopped at DRT-1231 on an old pin (runs R2, R3).
proc legalize_changed {block} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::inst_before $name] || [lindex [dict get $::inst_before $name] 0] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $moved {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}
