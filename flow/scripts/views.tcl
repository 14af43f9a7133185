# ------------------------------------------------------------------------
# views.tcl
# Hand-off views of the final database for chip integration
# ------------------------------------------------------------------------
#
# VIEW selects one view a session:
#   lef   abstract LEF of the block (cortes_teq.lef)
#   sdc   constraints of MODE (func or shift) at CORNER (SS, TT or FF),
#         in plain SDC (cortes_teq_MODE_CORNER.sdc)
#   lib   Liberty timing model at CORNER (cortes_teq_CORNER.lib), read
#         from that corner's func view, so the sdc views come first
#
# Each corner has a session of its own: with several corners loaded,
# OpenSTA gives a fast view the slow corner's clock-to-output, which
# hides hold misses at the top.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set flow_dir     $::env(FLOW_DIR)
set views        $flow_dir/views
set view         $::env(VIEW)
file mkdir $views

source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------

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

if {$view ni {sdc lib}} {
  error "views: VIEW must be lef, sdc or lib, not '$view'"
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "views: CORNER must be SS, TT or FF, not '$corner'"
}

# ------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------

# The cell views of the one corner, as libraries.tcl reads them, and the
# macros' typical view.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2111*.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2201*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

read_db $flow_dir/8_final.odb
read_spef $flow_dir/8_final.spef

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# The project's constraints count port delays from the clock arrival at
# a reference register (-reference_pin), which the sign-off's sdc.tcl
# picks in the session. The view is OpenSTA's own write_sdc of them,
# with each reference replaced by its arrival at this corner: the late
# one for -max and the early one for -min, rising, as OpenSTA times a
# reference pin. Input delays add the arrival and output delays take it
# off, so the numbers count from the clock port at 0.
proc reference_arrival {pin side} {
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "views: no $side arrival at the reference pin $pin"
  }
  return $arrival
}

# write_sdc's commands, continued lines joined
proc sdc_commands {path} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set commands {}
  set command ""
  foreach line $lines {
    append command $line
    if {[string index $line end] eq "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    lappend commands [regsub -all {\s+} [string trim $command] { }]
    set command ""
  }
  return $commands
}

proc sdc_objects {objects} {
  set words {}
  foreach object $objects {
    set name [get_full_name $object]
    switch -- [sta::object_type $object] {
      Port     { lappend words "\[get_ports {$name}\]" }
      Clock    { lappend words "\[get_clocks {$name}\]" }
      Pin      { lappend words "\[get_pins {$name}\]" }
      Instance { lappend words "\[get_cells {$name}\]" }
      default  { error "views: no SDC form for $name" }
    }
  }
  if {[llength $words] == 1} {
    return [lindex $words 0]
  }
  return "\[list [join $words]\]"
}

proc views_capture {args} {
  set ::views_captured $args
}

# The options of a path delay command as {option objects ...} and value
proc path_delay_options {command} {
  eval [regsub {^set_(max|min)_delay} $command views_capture]
  set options {}
  set words $::views_captured
  set value [lindex $words end]
  for {set index 0} {$index < [llength $words] - 1} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -from - -through - -to {
        incr index
        lappend options $word [lindex $words $index]
      }
      -ignore_clock_latency {
        lappend options $word {}
      }
      default {
        error "views: option $word of '$command' is not handled"
      }
    }
  }
  return [list $options $value]
}

# A set_max_delay -ignore_clock_latency that ends at an output port takes
# the output delay as it stands, without the reference arrival. Each such
# port gets a copy of the exception with the arrival taken off, so that
# the path keeps its bound; the copy names the port, so it outranks the
# original. Of two exceptions from the same startpoints, the copy comes
# from the one that named the port or its clock (the one that applied).
proc port_path_delays {command outputs} {
  lassign [path_delay_options $command] options value
  set kind [regsub {^set_(max|min)_delay.*} $command {\1}]
  set from {}
  set through {}
  set to {}
  set ignore 0
  foreach {option objects} $options {
    switch -- $option {
      -from                 { set from $objects }
      -through              { lappend through $objects }
      -to                   { set to $objects }
      -ignore_clock_latency { set ignore 1 }
    }
  }

  # outputs that the exception may end at, with the rank of their match
  set ranks [dict create]
  dict for {port delays} $outputs {
    if {![dict exists $delays $kind]} {
      continue
    }
    if {$to eq ""} {
      dict set ranks $port 0
    }
    foreach object $to {
      set type [sta::object_type $object]
      if {$type eq "Port" && [get_full_name $object] eq $port} {
        dict set ranks $port 2
      } elseif {$type eq "Clock" && [get_full_name $object] eq [dict get $delays clock]} {
        dict set ranks $port 1
      }
    }
  }
  if {![dict size $ranks] || $from eq ""} {
    return [list $kind $options $value {}]
  }

  # those that it bounds
  set arguments [list -from $from]
  foreach objects $through {
    lappend arguments -through $objects
  }
  lappend arguments -to [get_ports [dict keys $ranks]] -path_delay $kind -group_path_count 100000 -endpoint_path_count 1
  set bound [dict create]
  foreach path_end [find_timing_paths {*}$arguments] {
    set port [get_full_name [$path_end pin]]
    if {[$path_end is_path_delay] && [dict exists $ranks $port]} {
      dict set bound $port [dict get $ranks $port]
    }
  }
  if {[dict size $bound] && (!$ignore || $kind ne "max")} {
    error "views: '$command' bounds output ports with a reference pin, which only set_max_delay -ignore_clock_latency is resolved for"
  }
  return [list $kind $options $value $bound]
}

proc path_delay_text {kind options value to} {
  set words [list set_${kind}_delay]
  foreach {option objects} $options {
    if {$option eq "-to"} {
      continue
    }
    lappend words $option
    if {$objects ne ""} {
      lappend words [sdc_objects $objects]
    }
  }
  if {$to ne ""} {
    lappend words -to [sdc_objects $to]
  }
  lappend words [format %.4f $value]
  return [join $words]
}

proc resolve_constraints {raw resolved header} {
  set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  set output {}
  set references [dict create]
  set outputs [dict create]
  set path_delays {}
  foreach command [sdc_commands $raw] {
    if {[regexp {^set_(max|min)_delay } $command]} {
      lappend path_delays $command
      lappend output "PATH_DELAY [expr {[llength $path_delays] - 1}]"
      continue
    }
    if {![regexp $pattern $command -> name direction delay before pin after]} {
      lappend output $command
      continue
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $after -> port]} {
      error "views: no single port in '$command'"
    }
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock
    set sides {}
    foreach side {max min} {
      if {[regexp -- "-${side}( |\$)" "$before$after"]} {
        lappend sides $side
      }
    }
    if {$sides eq ""} {
      set sides {max min}
    }
    foreach side $sides {
      set arrival [reference_arrival $pin $side]
      dict set references $pin $side $arrival
      set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      set words [regsub -all -- { -(max|min)( |$)} "$before$after" { }]
      lappend output [format "%s %.4f -%s %s" $name $value $side [string trim $words]]
      if {$direction eq "output"} {
        dict set outputs $port clock $clock
        dict set outputs $port $side $arrival
      }
    }
  }

  # Path delays to output ports, each copy from the highest-ranked
  # exception of its startpoints
  set found {}
  set best [dict create]
  foreach command $path_delays {
    set result [port_path_delays $command $outputs]
    lappend found $result
    lassign $result kind options value bound
    dict for {port rank} $bound {
      set key [list $kind [sdc_objects [dict get $options -from]] $port]
      if {![dict exists $best $key] || [lindex [dict get $best $key] 0] < $rank} {
        dict set best $key [list $rank [expr {[llength $found] - 1}]]
      }
    }
  }
  set copies [dict create]
  dict for {key choice} $best {
    lassign $key kind from_text port
    dict lappend copies [lindex $choice 1] $port
  }
  set rewritten {}
  set index -1
  foreach result $found {
    incr index
    lassign $result kind options value bound
    set ports [expr {[dict exists $copies $index] ? [dict get $copies $index] : {}}]
    set text {}
    set to [expr {[dict exists $options -to] ? [dict get $options -to] : {}}]
    set remaining {}
    foreach object $to {
      if {[sta::object_type $object] ne "Port" || [get_full_name $object] ni $ports} {
        lappend remaining $object
      }
    }
    if {$to eq "" || $remaining ne ""} {
      lappend text [path_delay_text $kind $options $value $remaining]
    }
    foreach port $ports {
      set arrival [dict get $outputs $port $kind]
      lappend text [path_delay_text $kind $options [expr {$value - $arrival}] [get_ports $port]]
    }
    lappend rewritten [join $text \n]
  }
  set lines {}
  foreach line $output {
    if {[regexp {^PATH_DELAY (\d+)$} $line -> index]} {
      set line [lindex $rewritten $index]
    }
    lappend lines $line
  }

  # Reference registers, for the reader
  set notes {}
  dict for {pin arrivals} $references {
    lappend notes [format "#   %-50s late %8.2f  early %8.2f" $pin [dict get $arrivals max] [dict get $arrivals min]]
  }
  set text "[join $header \n]\n[join $notes \n]\n[join $lines \n]\n"
  foreach pattern {{^[^#]*-reference_pin} {^\s*source\s} {^[^#]*at_mean_arrival} {^[^#]*clock_arrival}} {
    if {[regexp -line $pattern $text]} {
      error "views: '$pattern' left in $resolved"
    }
  }
  set out [open $resolved w]
  puts -nonewline $out $text
  close $out
  return [list [dict size $references] [dict size $best]]
}

if {$view eq "sdc"} {
  set mode $::env(MODE)
  switch -- $mode {
    func    { set files [list $::env(SDC_FILE)] }
    shift   { set files [list $::env(SHIFT_SDC_FILE) $::env(SHIFT_MACROS_SDC_FILE)] }
    default { error "views: MODE must be func or shift, not '$mode'" }
  }
  set ::clock_tree_built 1
  foreach file $files {
    read_sdc $file
  }

  set objects $flow_dir/objects
  file mkdir $objects
  set name cortes_teq_${mode}_$corner.sdc
  write_sdc -no_timestamp -digits 4 $objects/$name
  set header [list \
    "# $name" \
    "# Constraints of cortes_teq, $mode mode, at the $corner corner" \
    "#" \
    "# Times in ps, loads in fF. Port delays count from the clock ports at" \
    "# 0 ps. An input delay is the budget of doc/integration.rst plus the" \
    "# clock arrival at its reference register at this corner, and an" \
    "# output delay is the budget less it. A set_max_delay to an output" \
    "# port is lowered by the same arrival. Reference registers (ps):"]
  lassign [resolve_constraints $objects/$name $views/$name $header] registers copies
  puts "views: $views/$name, port delays from $registers reference registers, $copies path delays to output ports"
  exit
}

# ------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------

# The model is written without the input ports' driving cells, so that
# the top counts its own drivers once. A later set_drive does not undo
# set_driving_cell in OpenSTA, so the command is left out while the
# constraints are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $views/cortes_teq_func_$corner.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

set lib $views/cortes_teq_$corner.lib
write_timing_model -library_name cortes_teq_$corner -cell_name cortes_teq $lib

# The model gives the supply ports as signal inputs. They become the
# block's power and ground pins at the corner's voltage.
set in [open $lib]
set text [read $in]
close $in
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nom_voltage in $lib"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "views: no supply port $net in $lib"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set out [open $lib w]
puts -nonewline $out $text
close $out
puts "views: $lib"
