# Scan chain stitching

# The clock tree stage sources this once the trees are built, so that the
# chains can follow the clock leaves. Until then each SI pin loops to its own
# flop's QN. Spare flops stay off the chains.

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

# Group scan flops by clock and by clock leaf
# The leaf of a flop is the net on its clock pin, whether a tree buffer or a
# clock gate drives it.
set domains [dict create]
set domain_of [dict create]
set leaf_of [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [clock_root $clock_pin]
  if {$root eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
  dict set leaf_of [$inst getName] [[$clock_pin getNet] getName]
}
dict for {root flops} $domains {
  puts "scan_stitch: [llength $flops] flops on $root"
}
puts "scan_stitch: $spare_flops spare flops left off the chains"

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

# Order the flops of one leaf by nearest neighbour from a point
proc order_leaf {flops x y} {
  set left {}
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    lappend left [list $inst $fx $fy]
  }
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Order each domain leaf by leaf
# Flops on one leaf share every clock cell, and in a run stitched by bands no
# shift path between two of them needed a hold cell. Leaves are taken in a
# serpentine over bands of the core by their centre, and each leaf is entered
# at the flop nearest the last one.
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 24}]
set chains {}
foreach root $roots {
  set leaves [dict create]
  foreach inst [dict get $domains $root] {
    dict lappend leaves [dict get $leaf_of [$inst getName]] $inst
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set band [expr {($y - [$core yMin]) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
  }
  set ordered {}
  set x [$core xMin]
  set y [$core yMin]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    foreach inst [order_leaf [dict get $leaves [lindex $entry 2]] $x $y] {
      lappend ordered $inst
      lassign [$inst getLocation] x y
    }
  }
  puts "scan_stitch: [dict size $leaves] clock leaves on $root"

  # Cut the domain into chains of equal length
  # A chain that would end on a synchronizer first stage takes its last
  # other flop to the end instead, which keeps the rest of the order.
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
      set moved [lindex $chain $k]
      set chain [linsert [lreplace $chain $k $k] end $moved]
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
  set previous_leaf ""
  set leaf_changes 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    set loop_net [$si getNet]
    $si disconnect
    $si connect $previous
    remove_unloaded $loop_net
    set previous [[$inst findITerm QN] getNet]
    set leaf [dict get $leaf_of [$inst getName]]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $index on $root, [llength $chain] flops, $leaf_changes links between leaves"
  incr index
}
