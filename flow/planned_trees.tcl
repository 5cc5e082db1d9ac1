# Planned buffer trees

# Split pins into groups by place
# A group is cut in two at the median of its longer side until it has at most
# $size pins and its width and height together are at most $reach.
proc split_by_place {pins size reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach pin $pins {
    lappend points [list $pin {*}[pin_location $pin]]
  }
  set groups {}
  set queue [list $points]
  while {[llength $queue] > 0} {
    set group [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $size && ($width + $height) <= $reach * $dbu} {
      lappend groups [lmap point $group {lindex $point 0}]
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend queue [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Find the middle of a pin, or of an instance's input pin
proc pin_location {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive each group from a new buffer at its centre
# Returns the input pins of the new buffers.
proc drive_groups {groups master prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inputs {}
  foreach group $groups {
    set index [llength [$block getInsts]]
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_location $pin] x y
      incr sum_x $x
      incr sum_y $y
      $pin disconnect
      $pin connect $net
    }
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::planned_tree_buffers $buffer
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Move a planned tree's buffers to the middle of their loads, leaves first
# Buffers below the given one are found by their name prefix.
proc center_planned_tree {buffer prefix} {
  set net [[$buffer findITerm Y] getNet]
  set loads [lmap load [$net getITerms] {
    expr {[$load isInputSignal] ? $load : [continue]}
  }]
  foreach load $loads {
    if {[string match ${prefix}* [[$load getInst] getName]]} {
      center_planned_tree [$load getInst] $prefix
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_location $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
}

# Build a tree from a net to the given load pins
# Leaves hold up to $leaf_size pins within $leaf_reach um, and each level above
# drives up to $branch buffers within $branch_reach um, until the net itself
# drives no more than $branch of them. With $root set, the reach doubles at
# each level above the first, so that the levels close in however far the
# loads spread, and the top halves them by place until one buffer drives the
# tree, so that no net runs from the middle to every corner. Buffers and nets are dont_touch, so that later repairs leave the
# tree as planned, unless $keep is 0.
proc build_planned_tree {net pins prefix leaf_size leaf_reach branch branch_reach {root 0} {keep 1}
    {leaf_cell BUFx12f_ASAP7_75t_L} {branch_cell BUFx16f_ASAP7_75t_L}} {
  set db [ord::get_db]
  set leaf_master [$db findMaster $leaf_cell]
  set branch_master [$db findMaster $branch_cell]
  set ::planned_tree_buffers {}
  set level 0
  set loads [drive_groups [split_by_place $pins $leaf_size $leaf_reach] $leaf_master ${prefix}_leaf]
  set leaves [llength $loads]
  set buffers $leaves
  set reach $branch_reach
  while {[llength $loads] > $branch} {
    incr level
    set loads [drive_groups [split_by_place $loads $branch $reach] $branch_master ${prefix}_level${level}]
    incr buffers [llength $loads]
    if {$root} {
      set reach [expr {2 * $reach}]
    }
  }
  while {$root && [llength $loads] > 1} {
    incr level
    set groups [list $loads]
    if {[llength $loads] > 2} {
      set groups [split_by_place $loads [expr {([llength $loads] + 1) / 2}] 1e9]
    }
    set loads [drive_groups $groups $branch_master ${prefix}_root]
    incr buffers [llength $loads]
  }
  foreach pin $loads {
    $pin connect $net
  }
  foreach buffer $::planned_tree_buffers {
    $buffer setDoNotTouch $keep
    [[$buffer findITerm Y] getNet] setDoNotTouch $keep
  }
  puts [format "planned tree %s: %d pins, %d leaves, %d buffers, %d levels above the leaves" \
    $prefix [llength $pins] $leaves $buffers $level]
  return $buffers
}

# List the core reset net's loads, net by net
# The net starts at the last stage of the core reset synchronizer and runs
# through the test-mode bypass and the buffers and inverters behind it. Each
# net is listed with the pins of the cells that are not part of it.
proc core_reset_loads {} {
  set block [ord::get_db_block]
  set stage [$block findInst {u_core_reset.stage[2]$_DFF_P_}]
  if {$stage eq "NULL"} {
    error "planned trees: no register u_core_reset.stage\[2\]"
  }
  set test_mode [[$block findBTerm test_mode] getNet]
  set queue {}
  foreach iterm [$stage getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  set result {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set bypass 0
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq $test_mode} {
          set bypass 1
        }
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $bypass} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
    lappend result $net $pins
  }
  return $result
}
