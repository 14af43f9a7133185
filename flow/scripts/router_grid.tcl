# ------------------------------------------------------------------------
# router_grid.tcl
# A coarser gcell grid for the detailed router, around its route
# ------------------------------------------------------------------------

# The detailed router cuts the die into workers of seven gcells and
# keeps each worker's data until its checkerboard batch (a quarter of
# the die) has ended. On the global router's grid of 0.57 um a worker
# covers 4 um, and its own area with the margin that it reads around it
# holds about four times that, so that every shape is loaded into four
# workers of one batch. With gcells DR_GCELL_FACTOR times as wide, each
# shape is loaded about half as often: in the first iteration of the
# route stage the memory read 14.4 GB at 20% and 15.7 GB at 50%, where
# it read 25.8 and 30.6 GB on the global router's grid (run G1). The
# guides keep the global router's boxes; the router reads each as the
# coarse gcells that it covers. The global router's grid is put back
# after the route, so that later global routes and the database keep it.

proc coarse_router_grid {block factor} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "router_grid: the block has no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2 || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "router_grid: the gcell grid is not one uniform pattern in each direction"
  }
  set ::router_grid_saved [list [lindex $xs 0] [llength $xs] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
                                [lindex $ys 0] [llength $ys] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
  if {$factor == 1} {
    return
  }
  lassign $::router_grid_saved x0 nx sx y0 ny sy
  $grid resetGrid
  $grid addGridPatternX $x0 [expr {$nx / $factor}] [expr {$sx * $factor}]
  $grid addGridPatternY $y0 [expr {$ny / $factor}] [expr {$sy * $factor}]
  puts "router_grid: gcells of [expr {$sx * $factor}] by [expr {$sy * $factor}] for the router (global router's $sx by $sy)"
}

proc restore_router_grid {block} {
  if {![info exists ::router_grid_saved]} {
    error "router_grid: no saved grid to put back"
  }
  lassign $::router_grid_saved x0 nx sx y0 ny sy
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX $x0 $nx $sx
  $grid addGridPatternY $y0 $ny $sy
  unset ::router_grid_saved
}
