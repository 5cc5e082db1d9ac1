# Abstract and netlists of the block

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

read_db $view_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Find the keep-out
# It is the one box that the floorplan obstructs on every layer from M1 to M5.
set open_layers {M1 M2 M3 M4 M5}
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $open_layers} {
    dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer
  }
}
set keepouts {}
dict for {box layers} $boxes {
  if {[llength [lsort -unique $layers]] == [llength $open_layers]} {
    lappend keepouts $box
  }
}
if {[llength $keepouts] != 1} {
  error "abstract: expected one box obstructed on all of $open_layers, found [llength $keepouts]"
}
set keepout [lindex $keepouts 0]
puts [format "abstract: keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {expr {$value / double($dbu)}}]]

# Returns the parts of a box that lie outside a hole, as up to four boxes
proc box_minus {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  set hx0 [expr {max($x0, $hx0)}]
  set hy0 [expr {max($y0, $hy0)}]
  set hx1 [expr {min($x1, $hx1)}]
  set hy1 [expr {min($y1, $hy1)}]
  if {$hx0 >= $hx1 || $hy0 >= $hy1} {
    return [list $box]
  }
  set parts {}
  foreach part [list [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] \
                  [list $x0 $hy0 $hx0 $hy1] [list $hx1 $hy0 $x1 $hy1]] {
    lassign $part px0 py0 px1 py1
    if {$px0 < $px1 && $py0 < $py1} {
      lappend parts $part
    }
  }
  return $parts
}

# Write the abstract
# The writer's own obstructions give the pins and the block's routing over
# the keep-out. The obstructions are then rebuilt: M1 to M7 cover the block
# but the keep-out, which stays open on M1 to M5 for the chip's monitor and
# is obstructed on M6 and M7 only where the block routes over it. M8 holds
# the block's supply mesh and is covered whole. M9 carries only the supply
# pins, and the implant layers are left to the cells.
set lef $view_dir/$design_name.lef
set raw_lef $view_dir/${design_name}_raw.lef
write_abstract_lef $raw_lef
set handle [open $raw_lef]
set raw [split [read $handle] \n]
close $handle
file delete $raw_lef

set head {}
set routed {}
set layer ""
set in_obstructions 0
foreach line $raw {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
    continue
  }
  if {!$in_obstructions} {
    lappend head $line
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && $layer in {M6 M7}} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $box x0 y0 x1 y1
    lassign $keepout kx0 ky0 kx1 ky1
    set x0 [expr {max($x0, $kx0)}]
    set y0 [expr {max($y0, $ky0)}]
    set x1 [expr {min($x1, $kx1)}]
    set y1 [expr {min($y1, $ky1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      dict lappend routed $layer [list $x0 $y0 $x1 $y1]
    }
  }
}
if {!$in_obstructions} {
  error "abstract: the written abstract has no OBS section"
}
while {[llength $head] > 0 && [string trim [lindex $head end]] eq ""} {
  set head [lrange $head 0 end-1]
}

set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  dict set obstructions $layer [box_minus $die_box $keepout]
}
dict for {layer boxes} $routed {
  dict lappend obstructions $layer {*}$boxes
  puts "abstract: [llength $boxes] $layer obstructions over the keep-out"
}
dict set obstructions M8 [list $die_box]

set handle [open $lef w]
puts $handle [join $head \n]
puts $handle "  OBS"
dict for {layer boxes} $obstructions {
  puts $handle "    LAYER $layer ;"
  foreach box $boxes {
    puts $handle [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
  }
}
puts $handle "  END"
puts $handle "END $design_name"
puts $handle ""
puts $handle "END LIBRARY"
close $handle
set_view_header $lef [list "Abstract of $design_name." \
                        "Written by flow/abstract.tcl (make handoff) from the final database. Do not edit."]
puts "abstract: $lef"

# Write the netlists
# The physical netlist keeps taps and fillers, which have no timing views.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
write_verilog -remove_cells $physical_masters $view_dir/$design_name.v
write_verilog $view_dir/${design_name}_physical.v
puts "abstract: netlists of [expr {[llength [$block getInsts]] - $physical_count}] instances and of\
  [llength [$block getInsts]] with $physical_count taps and fillers"
