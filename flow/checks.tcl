# Tap reach

# Returns the worst distance in um from a point of a row (rows mode) or a
# cell centre (cells mode) to the nearest tap on each of its two wells. A tap
# serves the wells at its own row's top and bottom edges, which the rows above
# and below share, so each well collects the taps of the two rows beside it.
proc tap_reach {mode tap_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_y [$core yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set wells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y) / $row_height}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    dict lappend wells $row $x
    dict lappend wells [expr {$row + 1}] $x
  }
  foreach well [dict keys $wells] {
    dict set wells $well [lsort -real [dict get $wells $well]]
  }

  set worst 0
  set worst_at {}
  set objects {}
  if {$mode eq "rows"} {
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend objects [list [$box xMin] [$box xMax] [$box yMin] [$row getName]]
    }
  } else {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getName] eq $tap_master || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend objects [list $x $x [$box yMin] [$inst getName]]
    }
  }

  foreach object $objects {
    lassign $object x_lo x_hi y name
    set row [expr {($y - $core_y) / $row_height}]
    foreach well [list $row [expr {$row + 1}]] {
      if {![dict exists $wells $well]} {
        set reach Inf
      } else {
        set taps [dict get $wells $well]
        set points [list $x_lo $x_hi]
        set previous {}
        foreach tap $taps {
          if {$previous ne {} && $tap > $x_lo && $previous < $x_hi} {
            lappend points [expr {($tap + $previous) / 2.0}]
          }
          set previous $tap
        }
        set reach 0
        foreach point $points {
          if {$point < $x_lo || $point > $x_hi} {
            continue
          }
          set index [lsearch -sorted -real -bisect $taps $point]
          set nearest Inf
          foreach k [list $index [expr {$index + 1}]] {
            if {$k >= 0 && $k < [llength $taps]} {
              set nearest [expr {min($nearest, abs([lindex $taps $k] - $point))}]
            }
          }
          set reach [expr {max($reach, $nearest)}]
        }
      }
      if {$reach > $worst} {
        set worst $reach
        set worst_at $name
      }
    }
  }
  return [list [expr {$worst / double($dbu)}] $worst_at]
}
