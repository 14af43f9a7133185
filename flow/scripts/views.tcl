# ------------------------------------------------------------------------
# views.tcl
# Hand-off views of the final database for chip integration
# ------------------------------------------------------------------------
#
# VIEW selects one view a session:
#   lef         abstract LEF of the block (cortes_teq.lef)
#   SS, TT, FF  Liberty timing model at that corner (cortes_teq_CORNER.lib)
#
# Each Liberty view is written in a session with only its own corner
# loaded: with several corners loaded, OpenSTA gives a fast view the slow
# corner's clock-to-output, which hides hold misses at the top.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set flow_dir     $::env(FLOW_DIR)
set views        $flow_dir/views
set view         $::env(VIEW)
file mkdir $views

source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(NUM_CORES)

# The abstract covers each layer that the block uses with one
# obstruction, except M7: there the top may route in the four bands that
# the block keeps clear (doc/integration.rst section 4), so M7 is
# obstructed only between them. The bands are the block's own M7
# routing obstructions.
proc m7_open_lef {block lef} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $bands] != 4} {
    error "views: [llength $bands] M7 bands in the database, not 4"
  }
  set rects {}
  set x [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $x} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($low) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set in [open $lef]
  set text [read $in]
  close $in
  set count [regexp -all -line {^\s*LAYER M7 ;\n\s*RECT [^\n]*;} $text]
  if {$count != 1} {
    error "views: $count whole-die M7 obstructions in $lef, not 1"
  }
  regsub -line {^(\s*LAYER M7 ;)\n\s*RECT [^\n]*;} $text "\\1\n[join $rects \n]" text
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  return [llength $rects]
}

if {$view eq "lef"} {
  read_db $flow_dir/8_final.odb
  write_abstract_lef -bloat_occupied_layers $views/cortes_teq.lef
  set count [m7_open_lef [ord::get_db_block] $views/cortes_teq.lef]
  puts "views: $views/cortes_teq.lef, M7 obstructed in $count pieces between the bands"
  exit
}

if {$view ni {SS TT FF}} {
  error "views: VIEW must be lef, SS, TT or FF, not '$view'"
}

# The cell views of the one corner, as libraries.tcl reads them, and the
# macros' typical view.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_2111*.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_2201*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

read_db $flow_dir/8_final.odb
read_spef $flow_dir/8_final.spef

# The functional constraints, with the clock tree built. The model counts
# the input ports' driving cell into every arc, so the inputs are driven
# ideally here: the top's own drivers then come on top only once.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_drive 0 [all_inputs]

write_timing_model -library_name cortes_teq_$view -cell_name cortes_teq $views/cortes_teq_$view.lib
puts "views: $views/cortes_teq_$view.lib"
