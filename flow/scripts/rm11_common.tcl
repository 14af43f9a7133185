# ------------------------------------------------------------------------
# rm11_common.tcl
# What the rate-matching ECO sessions share
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/eco_common.tcl

set script_dir [file dirname [info script]]
set flow_dir   $::env(FLOW_DIR)
set eco_dir    $::env(RM11_DIR)
set reports    $eco_dir/reports
file mkdir $reports

# Release 1.0's cells and nets, as eco_common.tcl compares them.
proc read_keys {} {
  source $::eco_dir/rm11_keys.tcl
}

# Nets of release 1.0 that the ECO removed
proc removed_net_names {block} {
  set names {}
  dict for {name key} $::net_before {
    if {[$block findNet $name] eq "NULL"} {
      lappend names $name
    }
  }
  return $names
}

# Changed nets on an estimate (placement or global route), every other
# net on release 1.0's extracted wires. The estimate is made for all nets
# first, so that the resizer estimates each net it changes.
proc read_kept_parasitics {block nets mode} {
  set list_file $::eco_dir/rm11_estimated_nets.txt
  set out [open $list_file w]
  foreach net $nets {
    puts $out [$net getName]
  }
  foreach name [removed_net_names $block] {
    puts $out $name
  }
  close $out
  estimate_parasitics $mode
  exec $::env(PYTHON_EXE) $::script_dir/spef_drop_nets.py \
    $::flow_dir/8_final.spef $::eco_dir/rm11_kept.spef $list_file >@ stdout
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/rm11_kept.spef
  }
  file delete $::eco_dir/rm11_kept.spef
}

# Repair reaches only the changed nets and the cells on them; every
# other cell and net is held by dont_touch until release_all. A load of
# a changed net stays open too, since a buffer cannot be put ahead of a
# dont_touch pin (RSZ-3006). Pin swaps, gate clones and buffer removal
# would rewire held nets (ODB-0373), so the repairs leave them out.
proc hold_to_changed {block nets} {
  set open_nets [dict create]
  foreach net $nets {
    dict set open_nets [$net getName] 1
  }
  set open_cells 0
  foreach inst [$block getInsts] {
    set open [expr {![dict exists $::inst_before [$inst getName]]}]
    if {!$open} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $open_nets [$net getName]]} {
          set open 1
          break
        }
      }
    }
    if {$open} {
      incr open_cells
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "rm11: repair open to [dict size $open_nets] nets and $open_cells cells"
}

proc release_all {block} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Worst setup and hold at each corner, as one line
proc timing_line {label} {
  return [format "%s: setup %.1f ps (SS), %.1f ps (FF); hold %.1f ps (SS), %.1f ps (FF)" $label \
            [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
            [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

# Cells of release 1.0 that are gone, have another master or stand
# elsewhere, against ::inst_before
proc frozen_changes {block} {
  set removed {}
  set resized {}
  set moved {}
  dict for {name key} $::inst_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    lassign $key master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  return [list $removed $resized $moved]
}
