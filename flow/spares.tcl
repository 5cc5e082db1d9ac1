# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents, by kind, master and count
set spare_kinds {
  inv   INVx1_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  buf   BUFx2_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set footprint [$tie_master getWidth]
foreach {kind master_name count} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set spare_masters $kind $master
  incr footprint [expr {$count * [$master getWidth]}]
}

# Lay a grid of one cluster per 500 um2 over the core
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {sqrt(500.0) * $dbu}]
set grid_columns [expr {max(1, round($core_width / $pitch))}]
set grid_rows [expr {max(1, round($core_height / $pitch))}]
set step_x [expr {$core_width / double($grid_columns)}]
set step_y [expr {$core_height / double($grid_rows)}]
puts [format "spares: grid of %d x %d points, %.1f x %.1f um apart" $grid_columns $grid_rows \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# Index the rows by their y
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_at]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find a row piece that holds a cluster centred near x, y
# Rows are already cut around the macro halos and the keep-out, so a cluster
# that fits one row piece is clear of both. Rows within a quarter pitch of the
# point are tried, nearest first.
proc spare_slot {x y footprint reach} {
  global rows_at row_ys row_height
  set tried {}
  foreach row_y $row_ys {
    set distance [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$distance <= $reach} {
      lappend tried [list $distance $row_y]
    }
  }
  foreach entry [lsort -real -index 0 $tried] {
    set row_y [lindex $entry 1]
    foreach row [dict get $rows_at $row_y] {
      set box [$row getBBox]
      set spacing [$row getSpacing]
      set x0 [expr {[$box xMin] + (($x - $footprint / 2 - [$box xMin]) / $spacing) * $spacing}]
      if {$x0 >= [$box xMin] && $x0 + $footprint <= [$box xMax]} {
        return [list $x0 $row_y [$row getOrient]]
      }
    }
  }
  return {}
}

# Create each cluster with its inputs on a tie-low cell
# Only the gates and ties are dont_touch. A dont_touch flop would stop the
# clock tree builder, and the flop's clock is tied low, so no tree reaches it.
set placed_counts [dict create]
set skipped 0
set gates {}
set tie_nets {}
set spare_area 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $step_y)}]
    set slot [spare_slot $x $y $footprint [expr {$step_y / 4}]]
    if {$slot eq {}} {
      incr skipped
      continue
    }
    lassign $slot cell_x cell_y orient
    set prefix [format "spare_c%d_r%02d" $column $row_index]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_low]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $low
      }
    }
    set cells [list $tie]
    lappend gates ${prefix}_tie_low
    lappend tie_nets ${prefix}_low

    foreach {kind master_name count} $spare_kinds {
      for {set k 0} {$k < $count} {incr k} {
        set name ${prefix}_${kind}_$k
        set inst [odb::dbInst_create $block [dict get $spare_masters $kind] $name]
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
            $term connect $low
          }
        }
        if {$kind ne "flop"} {
          lappend gates $name
        }
        lappend cells $inst
        dict incr placed_counts $kind
      }
    }

    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    dict incr placed_counts tie
  }
}
set clusters [dict get $placed_counts tie]
if {$clusters == 0} {
  error "spares: no cluster fits the rows"
}
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]

# Report the spares
puts "spares: $clusters clusters placed, $skipped grid points fall on macros, halos or the keep-out"
dict for {kind count} $placed_counts {
  puts [format "spares: %-5s %4d" $kind $count]
}
puts [format "spares: %d cells, %.1f um2" [expr {[llength $gates] + [dict get $placed_counts flop]}] \
  [expr {$spare_area / ($dbu * double($dbu))}]]
