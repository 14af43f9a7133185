# ------------------------------------------------------------------------
# rm11_summary.tcl
# Counts, chains and timing of the rate-matching ECO
# ------------------------------------------------------------------------
#
# The ECO's final database against release 1.0's (rm11_keys.tcl): cells
# added, removed, resized and moved, nets routed again, new scan flops and
# their chains, threshold swaps, and the worst setup and hold at SS and FF
# on the extracted wires. With RM11_STOP = grt the global-routed database
# stands in, timed on the estimate, and nothing is judged. The names of
# removed, resized and moved cells and of added flops go to
# rm11_frozen_except.txt for the sign-off's [frozen] table.

source [file dirname [info script]]/rm11_common.tcl
source [file dirname [info script]]/rm11_scan.tcl

set final [expr {$::env(RM11_STOP) ne "grt"}]
read_db $eco_dir/[expr {$final ? "8_final.odb" : "rm11_grt.odb"}]
set block [ord::get_db_block]
read_keys

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$final} {
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/8_final.spef
  }
  write_sdc -no_timestamp $eco_dir/8_final.sdc
} else {
  read_kept_parasitics $block [changed_nets $block] -placement
}

# ------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------

lassign [frozen_changes $block] removed resized moved
set added {}
set new_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::inst_before [$inst getName]] || [regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  lappend added [$inst getName]
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  }
}
set renamed [split [string trim [exec cat $eco_dir/rm11_renamed.txt]] \n]

set in [open $eco_dir/rm11_rerouted.txt]
set rerouted [lsort -unique [split [string trim [read $in]] \n]]
close $in

set swaps 0
set swap_file $reports/7_eco_vt_swaps.txt
if {$final} {
  if {![file exists $swap_file]} {
    error "rm11_summary: no $swap_file"
  }
  set swaps [llength [lsearch -all -inline -not -regexp [split [string trim [exec cat $swap_file]] \n] {^#}]]
}

set chains [read_chains]
set lengths [check_chains]
set flop_chain {}
foreach inst $new_flops {
  lappend flop_chain [list [$inst getName] $chain([$inst getName])]
}

# ------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------

set setup_ss [sta::worst_slack -max -corner slow]
set setup_ff [sta::worst_slack -max -corner fast]
set hold_ss  [sta::worst_slack -min -corner slow]
set hold_ff  [sta::worst_slack -min -corner fast]
report_check_types -max_slew -max_capacitance -violators > $reports/rm11_eco_electrical.txt
set electrical [regexp -all -line {VIOLATED} [exec cat $reports/rm11_eco_electrical.txt]]
set met [expr {$setup_ss >= 0 && $hold_ss >= 0 && $hold_ff >= 0 && $electrical == 0}]

# The same at the endpoints whose cones the ECO changed
set pins {}
foreach line [split [exec cat $reports/rm11_cones.txt] \n] {
  if {[regexp {^changed\s+(\S+)$} $line -> name] && [string first / $name] >= 0} {
    lappend pins {*}[get_pins -quiet $name]
  }
}
proc endpoint_slack {pins args} {
  if {![llength $pins]} {
    return "none"
  }
  sta::redirect_string_begin
  report_checks -to $pins -group_path_count 1 -digits 1 {*}$args
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return "unread"
  }
  return $slack
}
set changed_setup_ss [endpoint_slack $pins -path_delay max -corner slow]
set changed_hold_ff  [endpoint_slack $pins -path_delay min -corner fast]

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

set file $reports/rm11_eco_summary.txt
set out [open $file w]
puts $out [format "%-28s %s" "database" [expr {$final ? "8_final.odb, extracted" : "rm11_grt.odb, placement estimate of the changed nets"}]]
foreach {label value} [list \
    "cells added"       [llength $added] \
    "cells removed"     [llength $removed] \
    "cells resized"     [llength $resized] \
    "cells moved"       [llength $moved] \
    "registers renamed" [llength $renamed] \
    "nets rerouted"     [llength $rerouted] \
    "new scan flops"    [llength $new_flops] \
    "chains"            "[llength $lengths] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" \
    "threshold swaps"   $swaps \
    "setup WNS SS (ps)" [format %.1f $setup_ss] \
    "setup WNS FF (ps)" [format %.1f $setup_ff] \
    "hold WNS SS (ps)"  [format %.1f $hold_ss] \
    "hold WNS FF (ps)"  [format %.1f $hold_ff] \
    "slew and cap misses" $electrical \
    "changed endpoints"  [llength $pins] \
    "their setup WNS SS (ps)" $changed_setup_ss \
    "their hold WNS FF (ps)"  $changed_hold_ff] {
  puts $out [format "%-28s %s" $label $value]
}
foreach item $flop_chain {
  puts $out [format "%-28s %s in chain %d" "new scan flop" {*}$item]
}
if {$final} {
  puts $out [format "%-28s %s" "accepted" [expr {$met ? "yes" : "no"}]]
}
close $out
if {!$met} {
  # The worst paths of each miss, for the record
  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 >> $file
  report_checks -path_delay min -corner slow -group_path_count 5 -sort_by_slack -digits 1 >> $file
}
puts [exec head -[expr {18 + [llength $flop_chain] + $final}] $file]

set out [open $reports/rm11_frozen_except.txt w]
puts $out "# Generated by flow/scripts/rm11_summary.tcl; kind and cell name, one a line."
foreach item $renamed {
  puts $out "renamed [lindex $item 0] [lindex $item 1]"
}
foreach {kind names} [list removed $removed resized $resized moved $moved added_flop [lmap inst $new_flops {$inst getName}]] {
  foreach name $names {
    puts $out "$kind $name"
  }
}
close $out

if {$final && !$met} {
  error "rm11_summary: the ECO misses timing or a slew or capacitance limit; see $file"
}
