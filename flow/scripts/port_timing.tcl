# ------------------------------------------------------------------------
# port_timing.tcl
# Worst slack at each interface's ports
# ------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
read_db $flow_dir/8_final.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
set mode $::env(PORT_MODE)
foreach sdc $::env(PORT_SDC) {
  read_sdc $sdc
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/8_final.spef
}

set interfaces {
  samples       {smp_*}
  decoded_bits  {dec_*}
  apb           {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}
  scan          {scan_in* scan_out*}
}

# Worst slack of report_checks between the given pins, read from its
# own report; a report with no slack line is a path that is not there.
proc worst_slack {direction pins min_max corner} {
  set file [file join $::reports port_timing_scan.txt]
  report_checks $direction $pins -path_delay $min_max -corner $corner -group_path_count 1 \
    -format end > $file
  set in [open $file]
  set text [read $in]
  close $in
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+(?:\s+\(\w+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s*\((?:MET|VIOLATED)\)$} $line -> slack]} {
      if {$value eq "" || $slack < $value} {
        set value $slack
      }
    }
  }
  if {$value eq ""} {
    error "port_timing: no slack read for $direction [llength $pins] pins ($min_max, $corner)"
  }
  return $value
}

proc lowest {args} {
  set value ""
  foreach item $args {
    if {$item ne "" && ($value eq "" || $item < $value)} {
      set value $item
    }
  }
  return $value
}

set out [open $reports/8_final_port_timing_$mode.txt w]
puts $out [format "%-14s %-8s %12s %12s %6s" interface mode "setup SS" "hold FF" ports]
dict for {name patterns} $interfaces {
  set inputs  [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  set setup ""
  set hold  ""
  if {[llength $inputs]} {
    set setup [lowest $setup [worst_slack -from $inputs max slow]]
    set hold  [lowest $hold  [worst_slack -from $inputs min fast]]
  }
  if {[llength $outputs]} {
    set setup [lowest $setup [worst_slack -to $outputs max slow]]
    set hold  [lowest $hold  [worst_slack -to $outputs min fast]]
  }
  puts $out [format "%-14s %-8s %12s %12s %6d" $name $mode \
               [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
               [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
               [expr {[llength $inputs] + [llength $outputs]}]]
}
close $out
puts [exec cat $reports/8_final_port_timing_$mode.txt]
