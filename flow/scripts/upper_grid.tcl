# ------------------------------------------------------------------------
# upper_grid.tcl
# Grid above M7 taken out around a detailed route
# ------------------------------------------------------------------------

# Signal wires end on M7, and no rule joins them to shapes on M8, V8 or
# M9, but the router still loads those shapes into every worker: the
# M8-to-M9 via arrays alone hold 874,000 cuts. The supply boxes that lie
# wholly above M7 are taken out for the route and put back after it,
# which lowered the first quarter of the route from 32.0 to 29.3 GB
# (run Q7). A M7-to-M8 via stays, since its M7 landing is seen by the
# router.

proc box_layers {box} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc box_key {box} {
  set key [list [$box isVia] [box_layers $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
             [$box getWireShapeType] [$box getDirection] [$box getDesignRuleWidth] [$box getLayerMask]]
  if {[$box isVia]} {
    lappend key [$box getViaXY] [$box hasViaLayerMasks]
  }
  return $key
}

proc upper_boxes {block} {
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers [box_layers $box]
        if {[lsearch -exact $layers M7] < 0 && ([lsearch -exact $layers M8] >= 0 || [lsearch -exact $layers M9] >= 0)} {
          lappend boxes $swire $box
        }
      }
    }
  }
  return $boxes
}

proc grid_signature {block} {
  set keys {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          lappend keys [list [$net getName] [box_key $box]]
        }
      }
    }
  }
  return [lsort $keys]
}

# Each box is kept as the arguments that create it again.
proc take_upper_grid {block} {
  set ::upper_signature [grid_signature $block]
  set ::upper_saved {}
  foreach {swire box} [upper_boxes $block] {
    if {[$box isVia] && [$box hasViaLayerMasks]} {
      error "upper_grid: a via with layer masks at [$box getViaXY] is not handled"
    }
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set create [list $swire $via {*}[$box getViaXY] [$box getWireShapeType]]
    } else {
      set create [list $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$box getWireShapeType] [$box getDirection]]
    }
    lappend ::upper_saved [list $create [$box getDesignRuleWidth] [$box getLayerMask]]
    odb::dbSBox_destroy $box
  }
  puts "upper_grid: [llength $::upper_saved] supply boxes above M7 taken out"
}

proc put_back_upper_grid {block} {
  foreach saved $::upper_saved {
    lassign $saved create rule_width mask
    set box [odb::dbSBox_create {*}$create]
    $box setDesignRuleWidth $rule_width
    $box setLayerMask $mask
  }
  if {[grid_signature $block] ne $::upper_signature} {
    error "upper_grid: the grid put back differs from the grid before the route"
  }
  puts "upper_grid: [llength $::upper_saved] supply boxes put back, grid unchanged"
}
