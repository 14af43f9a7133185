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

proc worst {paths} {
  set value ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$value eq "" || $slack < $value} {
      set value $slack
    }
  }
  return $value
}

set out [open $reports/8_final_port_timing_$mode.txt w]
puts $out [format "%-14s %-8s %12s %12s %6s" interface mode "setup SS" "hold FF" ports]
dict for {name patterns} $interfaces {
  set inputs  [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  set paths_setup {}
  set paths_hold  {}
  if {[llength $inputs]} {
    lappend paths_setup {*}[find_timing_paths -from $inputs -path_delay max -corner slow -group_path_count 1]
    lappend paths_hold  {*}[find_timing_paths -from $inputs -path_delay min -corner fast -group_path_count 1]
  }
  if {[llength $outputs]} {
    lappend paths_setup {*}[find_timing_paths -to $outputs -path_delay max -corner slow -group_path_count 1]
    lappend paths_hold  {*}[find_timing_paths -to $outputs -path_delay min -corner fast -group_path_count 1]
  }
  set setup [worst $paths_setup]
  set hold  [worst $paths_hold]
  puts $out [format "%-14s %-8s %12s %12s %6d" $name $mode \
               [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
               [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
               [expr {[llength $inputs] + [llength $outputs]}]]
}
close $out
puts [exec cat $reports/8_final_port_timing_$mode.txt]
