# ------------------------------------------------------------------------
# rm11_dump.tcl
# Connectivity of a netlist or database as text
# ------------------------------------------------------------------------

# One line for each master used (M, its signal pins and directions), each
# cell (I, its pins and nets) and each port (P), fields split by tabs.
proc dump_block {block file} {
  set out [open $file w]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set line [list I [$inst getName] [$master getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend line [[$iterm getMTerm] getName] [$net getName]
    }
    puts $out [join $line \t]
    dict set masters [$master getName] $master
  }
  dict for {name master} $masters {
    set line [list M $name [expr {[$master isBlock] ? "block" : "cell"}]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend line [$mterm getName] [$mterm getIoType]
      }
    }
    puts $out [join $line \t]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list P [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
  close $out
}

# Run alone: DUMP_SOURCE is a netlist (.v) or a database (.odb).
if {[info exists ::env(DUMP_SOURCE)] && [info exists ::env(DUMP_OUT)]} {
  set source $::env(DUMP_SOURCE)
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    set platform_dir $::env(PLATFORM_DIR)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
      read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $source
    link_design cortes_teq
  }
  dump_block [ord::get_db_block] $::env(DUMP_OUT)
  puts "rm11_dump: [llength [[ord::get_db_block] getInsts]] cells of $source"
}
