# Scan chain stitching

# A stage sources this with the placed design loaded, before the clock tree.

set block [ord::get_db_block]
set chain_count 16

# Trace a clock pin back to its port through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {A CLK} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Remove a net that drives nothing, with the tie or buffers behind it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        return
      }
      set driver [$term getInst]
    }
    set next NULL
    if {$driver ne "NULL"} {
      if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
        return
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Group scan flops by clock
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
}
dict for {root flops} $domains {
  puts "scan_stitch: [llength $flops] flops on $root"
}

# Share the chains out between the domains
# Every domain but the largest gets the fewest chains that keep its chains
# no longer than those of the largest, which takes the rest.
set sizes {}
dict for {root flops} $domains {
  lappend sizes [list [llength $flops] $root]
}
set roots {}
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  lappend roots [lindex $entry 1]
}
set main_root [lindex $roots 0]
set main_size [llength [dict get $domains $main_root]]
set chains_of [dict create]
set spare $chain_count
foreach root [lrange $roots 1 end] {
  set size [llength [dict get $domains $root]]
  for {set k 1} {$k < $spare} {incr k} {
    set main_chains [expr {$spare - $k}]
    if {ceil(double($size) / $k) <= ceil(double($main_size) / $main_chains)} {
      break
    }
  }
  dict set chains_of $root $k
  incr spare -$k
}
dict set chains_of $main_root $spare

# Look for a port or another clock's flop a few gates behind a data pin
# Buffers and inverters, which repair strings in long rows, count as no gate.
proc foreign_fanin {iterm root domain_of} {
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set driver [$term getInst]
        set name [$driver getName]
        if {[dict exists $domain_of $name]} {
          if {[dict get $domain_of $name] ne $root} {
            return 1
          }
          continue
        }
        set buffer [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && $buffer} {
            lappend nets [$input getNet]
          } elseif {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Find the first stage of each synchronizer
# A flop that samples a port or another clock within three gates must not
# end a chain, so that the scan output never samples an asynchronous input.
set first_stages [dict create]
dict for {root flops} $domains {
  foreach inst $flops {
    if {[foreign_fanin [$inst findITerm D] $root $domain_of]} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "scan_stitch: [dict size $first_stages] flops sample a port or another clock"

# Order each domain in a serpentine over bands of the core
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 24}]
set chains {}
foreach root $roots {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set count [dict get $chains_of $root]
  set size [llength $ordered]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $size / $count}]
    set last [expr {($c + 1) * $size / $count - 1}]
    set chain [lrange $ordered $first $last]
    set tail [expr {[llength $chain] - 1}]
    for {set k $tail} {$k >= 0 && [dict exists $first_stages [[lindex $chain $k] getName]]} {incr k -1} {}
    if {$k < 0} {
      error "scan_stitch: chain $c on $root holds only synchronizer first stages"
    }
    if {$k != $tail} {
      set last_flop [lindex $chain $tail]
      lset chain $tail [lindex $chain $k]
      lset chain $k $last_flop
    }
    lappend chains [list $root $chain]
  }
}

# Wire each chain from scan_in to scan_out
set index 0
foreach entry $chains {
  lassign $entry root chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  # Take scan_out off its tie
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old_net
  }

  # Feed the head from scan_in
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $index on $root, [llength $chain] flops"
  incr index
}
