# ------------------------------------------------------------------------
# rm11_scan.tcl
# New scan flops stitched into release 1.0's chains
# ------------------------------------------------------------------------
#
# Chains are found from their ports as stitch.tcl built them: scan_in,
# SDFH flops from QN to SI (through repeaters), lockup latches from Q to
# D where the clock changes, and scan_out. A new flop goes before the
# nearest flop of its clock in a chain that has room, so that the chains
# stay within one flop of each other.

set chain_count 32
set chain_limit 500

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The clock port behind a clock net, through clock gates and repeaters
proc clock_domain {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    set net $input
  }
  return {}
}

proc flop_domain {inst} {
  return [clock_domain [[$inst findITerm CLK] getNet]]
}

# Chain elements fed by a net, through repeaters: SI pins of scan flops,
# D pins of lockup latches, and scan_out ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set current [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend found [list cell $inst]
      } elseif {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A net that feeds nothing but the chain
proc scan_only {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
      continue
    }
    if {![repeater $inst]} {
      return 0
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![scan_only [$output getNet]]} {
        return 0
      }
    }
  }
  return 1
}

# Pins of a flop's output net that lead along the chain: SI and lockup
# pins, repeaters that feed only the chain, and scan_out
proc chain_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
      lappend pins $iterm
    } elseif {[repeater $inst]} {
      set only 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![scan_only [$output getNet]]} {
          set only 0
        }
      }
      if {$only} {
        lappend pins $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend pins $bterm
    }
  }
  return $pins
}

# A flop leaves its chain: what its QN fed along the chain takes its SI.
proc chain_bypass {inst} {
  set si [[$inst findITerm SI] getNet]
  set qn [[$inst findITerm QN] getNet]
  if {$si eq "NULL" || $qn eq "NULL"} {
    error "rm11: [$inst getName] is not in a chain"
  }
  foreach pin [chain_pins $qn] {
    $pin disconnect
    $pin connect $si
  }
  [$inst findITerm SI] disconnect
}

# A flop enters a chain ahead of a flop of the chain.
proc chain_insert {inst target} {
  set si_pin [$target findITerm SI]
  set si [$si_pin getNet]
  $si_pin disconnect
  [$inst findITerm SI] connect $si
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $::block "[$inst getName]_qn"]
    [$inst findITerm QN] connect $qn
  }
  $si_pin connect $qn
}

# The elements of every chain in order, with their chain and position.
proc read_chains {} {
  global block chain_count chain
  array unset chain
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set out  [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
      error "rm11: chain $index has no ports"
    }
    set members {}
    set net [$port getNet]
    set seen [dict create]
    while 1 {
      set next [scan_loads $net]
      if {![llength $next]} {
        error "rm11: chain $index ends before scan_out"
      }
      if {[llength $next] > 1} {
        error "rm11: chain $index forks after [llength $members] elements"
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$index\]"} {
          error "rm11: chain $index ends at [$object getName]"
        }
        break
      }
      if {[dict exists $seen [$object getName]]} {
        error "rm11: chain $index loops at [$object getName]"
      }
      dict set seen [$object getName] 1
      lappend members $object
      set chain([$object getName]) $index
      set net [[$object findITerm [expr {[string match DLL* [[$object getMaster] getName]] ? "Q" : "QN"}]] getNet]
      if {$net eq "NULL"} {
        error "rm11: chain $index is open at [$object getName]"
      }
    }
    lappend chains $members
  }
  return $chains
}

proc scan_flops {members} {
  return [lmap inst $members {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The new flops are shared out so that every chain ends at the floor or
# the ceiling of the mean length: first to the chains that need flops to
# reach the floor, then to those below the ceiling, each time the pair of
# flop and chain with the nearest flop of the same clock. A new flop goes
# ahead of that flop.
proc stitch_new {flops} {
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
               [lmap inst $flops {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
  set chains  [read_chains]
  set lengths [lmap members $chains {llength [scan_flops $members]}]
  set total   [expr {[tcl::mathop::+ {*}$lengths] + [llength $flops]}]
  set floor   [expr {$total / [llength $chains]}]
  set low  [lmap length $lengths {expr {max(0, $floor - $length)}}]
  set high [lmap length $lengths {expr {$floor + 1 - $length}}]
  if {[tcl::mathfunc::min {*}$high] < 0 || [tcl::mathop::+ {*}$low] > [llength $flops]} {
    error "rm11: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops cannot be balanced with [llength $flops] new flops"
  }

  # nearest flop of the same clock in each chain
  foreach inst $flops {
    set domain [flop_domain $inst]
    set index 0
    foreach members $chains {
      set best {}
      set best_distance {}
      foreach target [scan_flops $members] {
        if {![info exists target_domain($target)]} {
          set target_domain($target) [flop_domain $target]
        }
        if {$target_domain($target) ne $domain} {
          continue
        }
        set gap [distance $inst $target]
        if {$best eq {} || $gap < $best_distance} {
          set best $target
          set best_distance $gap
        }
      }
      set nearest($inst,$index) [list $best $best_distance]
      incr index
    }
  }

  set given [lrepeat [llength $chains] 0]
  set placed {}
  set left $flops
  while {[llength $left]} {
    set need [expr {[tcl::mathop::+ {*}[lmap a $given b $low {expr {max(0, $b - $a)}}]] > 0}]
    set choice {}
    foreach inst $left {
      for {set index 0} {$index < [llength $chains]} {incr index} {
        set room [expr {$need ? [lindex $low $index] : [lindex $high $index]}]
        lassign $nearest($inst,$index) target gap
        if {[lindex $given $index] >= $room || $target eq {}} {
          continue
        }
        if {$choice eq {} || $gap < [lindex $choice 3]} {
          set choice [list $inst $index $target $gap]
        }
      }
    }
    if {$choice eq {}} {
      error "rm11: no chain with room holds a flop of the clock of [[lindex $left 0] getName]"
    }
    lassign $choice inst index target gap
    chain_insert $inst $target
    lset given $index [expr {[lindex $given $index] + 1}]
    set left [lsearch -all -inline -not -exact $left $inst]
    lappend placed [list [$inst getName] $index [$target getName] [expr {$gap / 1000.0}]]
    puts [format "rm11: %s stitched into chain %d ahead of %s, %.1f um away" \
            [$inst getName] $index [$target getName] [expr {$gap / 1000.0}]]
  }
  return $placed
}

# A synchronizer's first stage takes D straight from a flop of another
# clock.
proc first_stage {inst} {
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL"} {
    return 0
  }
  foreach iterm [$d getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(SDFH|DFF)} [[$driver getMaster] getName]] &&
        [flop_domain $driver] ne [flop_domain $inst]} {
      return 1
    }
  }
  return 0
}

# Chains of balanced length under the limit, a lockup latch wherever the
# clock changes, and none ending on a synchronizer's first stage. Returns
# the lengths.
proc check_chains {} {
  set chains [read_chains]
  set lengths {}
  set flops 0
  foreach members $chains {
    set previous {}
    set latch 0
    foreach inst $members {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set latch 1
        continue
      }
      if {$previous ne {} && [flop_domain $previous] ne [flop_domain $inst] && !$latch} {
        error "rm11: clock changes without a lockup latch between [$previous getName] and [$inst getName]"
      }
      set previous $inst
      set latch 0
    }
    if {$previous ne {} && [first_stage $previous]} {
      error "rm11: a chain ends on the synchronizer stage [$previous getName]"
    }
    set length [llength [scan_flops $members]]
    lappend lengths $length
    incr flops $length
  }
  set all 0
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr all
    }
  }
  if {$all != $flops} {
    error "rm11: [expr {$all - $flops}] scan flops are off the chains"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1 || $longest > $::chain_limit} {
    error "rm11: chains of $shortest to $longest flops (limit $::chain_limit, balance 1)"
  }
  return $lengths
}
