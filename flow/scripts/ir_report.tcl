# ------------------------------------------------------------------------
# ir_report.tcl
# Static drop of the final database for integration
# ------------------------------------------------------------------------

package require json

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set database     [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : "$flow_dir/8_final.odb"}]
set signoff_dir  [expr {[info exists ::env(IR_SIGNOFF)] ? $::env(IR_SIGNOFF) : "build/signoff/cortes_teq"}]
set source_dir   [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : $flow_dir}]
set limits_file  signoff/cortes_teq.limits.toml
set out_dir      [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "$flow_dir/ir_report"}]
set_thread_count $::env(NUM_CORES)

proc stop {message} {
  puts "IR report: FAIL $message"
  exit 1
}

proc field {dictionary what args} {
  if {![dict exists $dictionary {*}$args]} {
    stop "the sign-off report has no $what ([join $args /])"
  }
  return [dict get $dictionary {*}$args]
}

foreach file [list $database $signoff_dir/report.json $signoff_dir/power/instances.tsv $limits_file \
                   $source_dir/power_sources_VDD.vsrc $source_dir/power_sources_VSS.vsrc] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}
file delete -force $out_dir
file mkdir $out_dir

# ------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------

# The limits file holds 2.4% at the workload's own power, which is the
# specification's 3% at 1.25 times that power.
set scale 1.25
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits -> limit_pct]} {
  stop "no ir_drop_pct in $limits_file"
}
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}\s*$} $limits -> macro_text]} {
  stop "no macro_mw in $limits_file"
}
set macro_mw [dict create]
foreach entry [split $macro_text ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
    stop "unparsed macro_mw entry '$entry' in $limits_file"
  }
  dict set macro_mw $master $milliwatts
}
set scaled_limit_pct [expr {$limit_pct * $scale}]

# ------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------

set file [open $signoff_dir/report.json]
if {[catch {json::json2dict [read $file]} report]} {
  stop "$signoff_dir/report.json does not parse: $report"
}
close $file
set verdict   [field $report verdict verdict]
set power_mw  [field $report "power figure" figures power_mw]
set macros_mw [field $report "macro power figure" figures macro_power_mw]
set from_ns   [field $report "bench figure" figures bench_steady_from_ns]
set to_ns     [field $report "bench figure" figures bench_steady_to_ns]
foreach value [list $power_mw $macros_mw $from_ns $to_ns] {
  if {![string is double -strict $value]} {
    stop "the sign-off report gives '$value' for a power or window figure"
  }
}

set workload ""
foreach item [field $report "power items" checks power items] {
  if {[dict get $item name] eq "total"} {
    set workload [dict get $item text]
  }
}
if {![regexp {^([0-9.]+) mW on the run (.*), mode (\S+), corner (\S+)$} $workload -> - run mode corner]} {
  stop "unparsed power item '$workload'"
}

# drop/NET reads like "1.58 % (at most 2.4), 11.1 mV at INSTANCE (X, Y)"
set signoff_drop [dict create]
foreach item [field $report "ir items" checks ir items] {
  if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
    continue
  }
  if {![regexp {^([0-9.e+-]+) % \(at most ([0-9.]+)\), ([0-9.e+-]+) mV at (\S+) \(([0-9.e+-]+), ([0-9.e+-]+)\)$} \
          [dict get $item text] -> pct bar mv instance x y]} {
    stop "unparsed ir item '[dict get $item name]: [dict get $item text]'"
  }
  dict set signoff_drop $net [list $pct $bar $mv $instance $x $y [dict get $item status]]
}
# The solve below takes the typical corner's supply, which must be the
# one that the sign-off's shares are of.
set supply 0.7
foreach net {VDD VSS} {
  if {![dict exists $signoff_drop $net]} {
    stop "the sign-off report has no drop/$net item"
  }
  lassign [dict get $signoff_drop $net] pct - mv
  if {$pct > 0 && abs($mv / (10.0 * $pct) - $supply) > 0.01 * $supply} {
    stop [format "the sign-off's $net drop is of a %.3f V supply, not %.3f V" [expr {$mv / (10.0 * $pct)}] $supply]
  }
}

# The power table must be the one of this database: by its hash where
# the sign-off lists the database, and always by its instance names.
set digest [lindex [exec sha256sum $database] 0]
set listed 0
set matched 0
dict for {path hash} [field $report inputs inputs] {
  if {[string match *.odb $path]} {
    incr listed
    if {$hash eq $digest} {
      set matched 1
    }
  }
}
if {$listed > 0 && !$matched} {
  stop "the sign-off ran on another database than $database"
}
set identity [expr {$matched ? "instance names and the sign-off's database sha256" : "instance names only (the sign-off report lists no database)"}]

# ------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------

# Units only. With a design cell's Liberty loaded, analyze_power_grid adds
# its own vectorless power to every set_pdnsim_inst_power value.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_TT_nldm_220122.lib.gz
read_db $database
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance (PSM-0021); these are the
# extraction rules' values, as in ir_estimate.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# The sign-off's table of the workload, plus the stated power of each
# macro, which the sign-off adds on top of the table in the same way.
set file [open $signoff_dir/power/instances.tsv]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop "unexpected header in $signoff_dir/power/instances.tsv"
}
set watts [dict create]
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    stop "unparsed line $line_number of $signoff_dir/power/instances.tsv"
  }
  set name [lindex $fields 0]
  if {![dict exists $instances $name]} {
    stop "$name of the power table is not in $database"
  }
  dict set watts $name [lindex $fields 5]
}
close $file
if {[dict size $watts] != [dict size $instances]} {
  stop "the power table has [dict size $watts] instances and $database [dict size $instances]"
}

set macro_count [dict create]
dict for {name inst} $instances {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    stop "macro $name ($master) has no stated power in $limits_file"
  }
  dict set watts $name [expr {[dict get $watts $name] + [dict get $macro_mw $master] * 1e-3}]
  dict incr macro_count $master
}
dict for {master milliwatts} $macro_mw {
  if {![dict exists $macro_count $master]} {
    stop "$master of macro_mw is not a macro of $database"
  }
}

set total_mw [expr {1e3 * [tcl::mathop::+ {*}[dict values $watts]]}]
if {abs($total_mw - $power_mw) > 0.005 * $power_mw} {
  stop [format "the power table gives %.3f mW and the sign-off %.3f mW" $total_mw $power_mw]
}

dict for {name power_w} $watts {
  if {$power_w > 0} {
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power [expr {$power_w * $scale}]
  }
}

# ------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------

# The solver moves a source that misses the net's metal onto the nearest
# node of the net, with no message, so each point is held to its own
# net's M9 straps here.
set volts [dict create VDD $supply VSS 0.0]
set sources [dict create]
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $source_dir/power_sources_$net.vsrc]
  set points {}
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([0-9.]+),\s*([0-9.]+),\s*([0-9.]+),\s*([0-9.]+)\s*$} $line -> x y size voltage]} {
      stop "unparsed line '$line' in $source_dir/power_sources_$net.vsrc"
    }
    if {$voltage != [dict get $volts $net]} {
      stop "feed point ($x, $y) of $net is at $voltage V"
    }
    set on_strap 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
        set on_strap 1
      }
    }
    if {!$on_strap} {
      stop "feed point ($x, $y) of $net is not on an M9 strap of $net"
    }
    lappend points [list $x $y]
  }
  close $file
  if {[llength $points] == 0} {
    stop "$source_dir/power_sources_$net.vsrc holds no feed point"
  }
  dict set sources $net $points
}

# ------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get $volts $net]
}
foreach net {VDD VSS} {
  if {[catch {
    check_power_grid -net $net -error_file $out_dir/$net.grid.txt
    analyze_power_grid -net $net -vsrc $source_dir/power_sources_$net.vsrc \
      -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.error.txt
  } message]} {
    stop "the solve of $net failed: $message"
  }
}

# ------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------

# Supply pin layers of a master, e.g. M1 for a cell's rails and M4 for a
# macro's stripes. The solver labels every pin M1.
proc pin_layers {master net_type} {
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne $net_type} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  return [join [lsort -unique $layers] /]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Fill, taps and decaps have no signal pin and stay out of the figures,
# as in the sign-off, though the map shows them.
set logic_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $logic_masters [$master getName]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signals 1
    }
  }
  dict set logic_masters [$master getName] $signals
}

# Drop at every supply pin. A powered instance with no row floats.
set results [dict create]
foreach net {VDD VSS} {
  set file [open $out_dir/$net.voltage.csv]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "unexpected header in $out_dir/$net.voltage.csv"
  }
  set rows {}
  set seen [dict create]
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    if {![regexp {^(.*),([^,]*),([^,]*),([0-9.e+-]+),([0-9.e+-]+),([0-9.e+-]+)$} $line -> name - - x y voltage]} {
      stop "unparsed line $line_number of $out_dir/$net.voltage.csv"
    }
    set name [string map {\\ {}} $name]
    dict set seen $name 1
    if {![dict exists $instances $name]} {
      stop "$name of $out_dir/$net.voltage.csv is not in $database"
    }
    if {![dict get $logic_masters [[[dict get $instances $name] getMaster] getName]]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    lappend rows [list $drop $name $x $y]
  }
  close $file
  dict for {name power_w} $watts {
    if {$power_w > 0 && ![dict exists $seen $name]} {
      stop "$name draws power but has no $net pin in the solve"
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set count [llength $rows]
  if {$count == 0} {
    stop "$out_dir/$net.voltage.csv holds no pin of a cell or macro"
  }
  set cells {}
  foreach row $rows {
    if {![[[dict get $instances [lindex $row 1]] getMaster] isBlock]} {
      lappend cells $row
    }
  }
  if {[llength $cells] == 0} {
    stop "$out_dir/$net.voltage.csv holds no standard cell pin"
  }
  set average [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / $count}]
  dict set results $net [dict create worst [lindex $rows 0] cell [lindex $cells 0] \
    p99 [lindex $rows [expr {$count / 100}] 0] average $average count $count]
}

# nearest macro and feed point of each worst pin
foreach net {VDD VSS} {
  lassign [dict get $results $net worst] drop name x y
  set inst [dict get $instances $name]
  set layer [pin_layers [$inst getMaster] [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
  set nearest_macro ""
  set nearest_macro_um 1e9
  foreach macro $macros {
    lassign $macro macro_name - x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $nearest_macro_um} {
      set nearest_macro $macro_name
      set nearest_macro_um $distance
    }
  }
  set nearest_feed ""
  set nearest_feed_um 1e9
  foreach point [dict get $sources $net] {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $nearest_feed_um} {
      set nearest_feed $point
      set nearest_feed_um $distance
    }
  }
  dict set results $net place [list $layer [[$inst getMaster] getName] $nearest_macro $nearest_macro_um \
    $nearest_feed $nearest_feed_um]
}

# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

proc percent {drop supply} {
  return [format "%.2f%%" [expr {100.0 * $drop / $supply}]]
}

set report_file [open $out_dir/ir_report.txt w]
puts $report_file "cortes_teq static IR drop"
puts $report_file ""
puts $report_file [format "%-13s %s" database "$database (sha256 [string range $digest 0 15])"]
puts $report_file [format "%-13s %s" sign-off "$signoff_dir/report.json, verdict $verdict"]
puts $report_file [format "%-13s %s" "power table" "$signoff_dir/power/instances.tsv, matched by $identity"]
puts $report_file [format "%-13s %s" workload "run $run, mode $mode, corner $corner"]
puts $report_file [format "%-13s %s" window [format "%.1f to %.1f ns (bench figures steady_from_ns, steady_to_ns, as \[power\] of signoff/cortes_teq.toml names them)" $from_ns $to_ns]]
puts $report_file [format "%-13s %s" power [format "%.2f mW (sign-off power check), macros %.2f mW of it" $power_mw $macros_mw]]
set stated_mw 0.0
set label "macro power"
foreach master [lsort [dict keys $macro_count]] {
  set count [dict get $macro_count $master]
  set stated_mw [expr {$stated_mw + $count * [dict get $macro_mw $master]}]
  puts $report_file [format "%-13s %2d x %-20s %.1f mW each" $label $count $master [dict get $macro_mw $master]]
  set label ""
}
puts $report_file [format "%-13s %.1f mW in all for %d macros, the specification's counts" "" $stated_mw [tcl::mathop::+ {*}[dict values $macro_count]]]
puts $report_file [format "%-13s %s" supply "$supply V, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points on M9"]
puts $report_file [format "%-13s %s" limit [format "%.1f%% a rail at %.2f times the workload's power (%.1f%% at its own)" \
  $scaled_limit_pct $scale $limit_pct]]
puts $report_file ""
puts $report_file "Every figure rests on the stated macro power of typical-only SRAM"
puts $report_file "models, so all are estimates. The power, window and the drop at 1.00x"
puts $report_file "with its instance and coordinates come from the sign-off (power and ir"
puts $report_file "checks). The drop at [format %.2f $scale]x, the layer, nearest macro and feed point,"
puts $report_file "the spread and the map come from this script's own solve, which gives"
puts $report_file "each instance [format %.2f $scale] times its power in the sign-off's table and uses"
puts $report_file "the flow's layer resistances, so it need not read exactly [format %.2f $scale] times"
puts $report_file "the sign-off's figure."
puts $report_file ""
puts $report_file "Worst drop by rail:"
puts $report_file ""
set rule [string repeat - 96]
puts $report_file $rule
puts $report_file [format "%-4s  %-5s  %-9s  %-8s  %-6s  %-6s  %-6s  %s" rail power source drop share limit margin place]
puts $report_file $rule
foreach net {VDD VSS} {
  lassign [dict get $signoff_drop $net] pct bar mv name x y status
  puts $report_file [format "%-4s  %-5s  %-9s  %5.2f mV  %5.2f%%  %5.2f%%  %5.2f%%  %s (%s, %s)" \
    $net 1.00x sign-off $mv $pct $bar [expr {$bar - $pct}] $name $x $y]
  lassign [dict get $results $net worst] drop name x y
  lassign [dict get $results $net place] layer master
  set share [expr {100.0 * $drop / $supply}]
  puts $report_file [format "%-4s  %-5s  %-9s  %5.2f mV  %5.2f%%  %5.2f%%  %5.2f%%  %s (%.2f, %.2f) %s" \
    $net [format %.2fx $scale] ir_report [expr {$drop * 1e3}] $share $scaled_limit_pct \
    [expr {$scaled_limit_pct - $share}] $name $x $y $layer]
}
puts $report_file $rule
puts $report_file ""
puts $report_file "Place of the worst pin at [format %.2f $scale]x (own solve); drop is linear in"
puts $report_file "power, so the same pin is the worst at 1.00x in this solve:"
puts $report_file ""
puts $report_file $rule
puts $report_file [format "%-4s  %-28s  %-20s  %-5s  %-26s  %s" rail instance master layer "nearest macro" "nearest feed point"]
puts $report_file $rule
foreach net {VDD VSS} {
  lassign [dict get $results $net worst] drop name x y
  lassign [dict get $results $net place] layer master macro macro_um feed feed_um
  puts $report_file [format "%-4s  %-28s  %-20s  %-5s  %-26s  (%.1f, %.1f) at %.1f um" \
    $net $name $master $layer [format "%s at %.1f um" $macro $macro_um] {*}$feed $feed_um]
}
puts $report_file $rule
puts $report_file ""
puts $report_file "Spread over the supply pins of every cell and macro with a signal pin"
puts $report_file "at [format %.2f $scale]x (own solve):"
puts $report_file ""
puts $report_file $rule
puts $report_file [format "%-4s  %7s  %-16s  %-16s  %-16s  %s" rail pins "99th percentile" average "worst cell" "worst cell place"]
puts $report_file $rule
foreach net {VDD VSS} {
  set result [dict get $results $net]
  lassign [dict get $result cell] drop name x y
  set figures {}
  foreach value [list [dict get $result p99] [dict get $result average] $drop] {
    lappend figures [format "%5.2f mV %s" [expr {$value * 1e3}] [percent $value $supply]]
  }
  puts $report_file [format "%-4s  %7d  %-16s  %-16s  %-16s  %s (%.1f, %.1f)" $net [dict get $result count] {*}$figures $name $x $y]
}
puts $report_file $rule
puts $report_file ""
puts $report_file "ir_picture.py draws drop_map.png from the voltage files: the worst"
puts $report_file "drop in each 1 um square at [format %.2f $scale]x, from 0 to the limit, with the"
puts $report_file "macros outlined, the rail's feed points in white and its worst pin crossed."
close $report_file

# ------------------------------------------------------------------------
# Picture data
# ------------------------------------------------------------------------

# The die, macros, feed points and worst pins for ir_picture.py
set file [open $out_dir/layout.txt w]
puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $file "supply $supply"
puts $file "scale $scale"
puts $file "limit $scaled_limit_pct"
foreach macro $macros {
  puts $file "macro $macro"
}
foreach net {VDD VSS} {
  foreach point [dict get $sources $net] {
    puts $file "source $net $point"
  }
  puts $file "worst $net [lrange [dict get $results $net worst] 2 3]"
}
close $file

foreach net {VDD VSS} {
  lassign [dict get $results $net worst] drop name x y
  puts [format "IR report %s %.2fx %.2f mV %s at %s (%.2f, %.2f) against %.1f%%" $net $scale \
    [expr {$drop * 1e3}] [percent $drop $supply] $name $x $y $scaled_limit_pct]
}
puts "IR report: written to $out_dir/ir_report.txt"
