# Engineering changes

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/reports.tcl
source $flow_dir/modes.tcl

set changes_file [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : "flow/eco_changes.txt"}]

# Choose the mode
# A metal-only change starts from the final database of a released layout,
# fillers included, and may change wires, vias and the connections of spare
# cells only. ECO_BASE_DB and ECO_BASE_SPEF name that database and its
# parasitics.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "functional"}]
if {$eco_mode eq "functional"} {
  set start_db $results_dir/5_route.odb
  set start_spef $results_dir/5_route.spef
} elseif {$eco_mode eq "metal"} {
  foreach name {ECO_BASE_DB ECO_BASE_SPEF} {
    if {![info exists ::env($name)]} {
      error "eco: a metal-only change needs $name"
    }
  }
  set start_db $::env(ECO_BASE_DB)
  set start_spef $::env(ECO_BASE_SPEF)
} else {
  error "eco: ECO_MODE is $eco_mode, not functional or metal"
}
puts "eco: $eco_mode mode, starting from $start_db"
set eco_db $results_dir/5_eco.odb
set eco_def $results_dir/5_eco.def
set eco_spef $results_dir/5_eco.spef

# Clear the last outputs
# A failed run must not leave an older result for the final stage to take.
file delete -force $eco_db $eco_def $eco_spef $results_dir/5_eco_drc.rpt

read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]

# Record every instance of the start
proc instance_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set records [$inst getName] \
      [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $records
}

# Refuse any instance that is new, removed or not as it was
proc compare_instances {title} {
  set records [instance_records]
  set faults {}
  dict for {name record} $::start_instances {
    if {![dict exists $records $name]} {
      lappend faults "$name ([lindex $record 0]) removed"
    } elseif {[dict get $records $name] ne $record} {
      lappend faults "$name was {$record}, is {[dict get $records $name]}"
    }
  }
  dict for {name record} $records {
    if {![dict exists $::start_instances $name]} {
      lappend faults "$name ([lindex $record 0]) added"
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "eco: $fault"
  }
  if {[llength $faults] > 0} {
    error "eco: [llength $faults] instances differ from the start $title, which a metal-only change must not do"
  }
  puts "eco: all [dict size $records] instances as at the start $title"
}

if {$eco_mode eq "metal"} {
  set start_instances [instance_records]
  puts "eco: [dict size $start_instances] instances recorded"
}

# Time both modes at both corners
set ::clock_tree_built 1
define_modes constraints/func.sdc constraints/shift.sdc
set scenes {func ss func ff shift ss_shift shift ff_shift}

proc report_scenes {title} {
  puts "eco: timing $title"
  puts [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  set slacks {}
  foreach {mode scene} $::scenes {
    set figures [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $mode [lindex [split $scene _] 0] {*}$figures]
    lappend slacks {*}$figures
  }
  return $slacks
}

# Read the change list
# Kinds and fields are described in the header of flow/eco_changes.txt.
if {![file readable $changes_file]} {
  error "eco: cannot read the change list $changes_file"
}
set handle [open $changes_file]
set changes {}
set line_number 0
foreach text [split [read $handle] "\n"] {
  incr line_number
  regsub {#.*$} $text {} text
  set fields [regexp -all -inline {\S+} $text]
  if {[llength $fields] > 0} {
    lappend changes [list $line_number $fields]
  }
}
close $handle
puts "eco: [llength $changes] changes in $changes_file"

# Pass an empty list straight on
if {[llength $changes] == 0} {
  file copy $start_db $eco_db
  file copy $start_spef $eco_spef
  if {$eco_mode eq "functional"} {
    file copy $results_dir/5_route.def $eco_def
  } else {
    write_def $eco_def
  }
  puts "eco: no changes, the start database and SPEF are passed on unchanged"
  read_spef $eco_spef
  report_scenes "of the start database"
  exit 0
}

# Look up objects, with the line number in every error
proc line_error {line message} {
  error "eco: $::changes_file line $line: $message"
}

proc find_one {line kind name} {
  set found [get_$kind -quiet $name]
  if {[llength $found] != 1} {
    line_error $line "[string range $kind 0 end-1] $name matches [llength $found] objects, not one"
  }
  return $found
}

proc find_master {line name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet $name]] == 0} {
    line_error $line "no cell $name with a layout and a timing view"
  }
  return $master
}

proc cell_function {name} {
  set pins {}
  foreach pin [get_lib_pins $name/*] {
    lappend pins [list [get_property $pin name] [get_property $pin direction] [get_property $pin function]]
  }
  return [lsort -unique $pins]
}

proc check_movable {line cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch]} {
    line_error $line "[get_full_name $cell] is dont_touch"
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    line_error $line "[get_full_name $cell] is [$inst getPlacementStatus], not PLACED"
  }
  return $inst
}

proc check_same_function {line cell master} {
  set current [get_property $cell ref_name]
  if {[cell_function $current] ne [cell_function $master]} {
    line_error $line "$master has other pins or functions than $current"
  }
}

# Note the pins whose slack shows what a line did
set watched {}
proc watch {line pins} {
  foreach pin $pins {
    lappend ::watched $line [get_full_name $pin]
  }
}

proc report_watched {title} {
  foreach {line name} $::watched {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      puts [format "eco: line %d %s, %s, setup %.1f ps, hold %.1f ps" $line $title $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

# Count limit violations
proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Check every line
# Nets that a line creates may be named by later lines.
set planned_nets {}
foreach change $changes {
  lassign $change line fields
  set arguments [lrange $fields 1 end]
  if {$eco_mode eq "metal" && [lindex $fields 0] in {resize vt buffer unbuffer}} {
    line_error $line "[lindex $fields 0] changes the base layers, and a metal-only change takes spare lines alone"
  }
  switch -- [lindex $fields 0] {
    resize {
      if {[llength $arguments] != 2} {
        line_error $line "resize takes an instance and a cell"
      }
      lassign $arguments name master
      set cell [find_one $line cells $name]
      check_movable $line $cell
      find_master $line $master
      check_same_function $line $cell $master
      watch $line [get_pins -of_objects $cell -filter "direction == output"]
    }
    vt {
      if {[llength $arguments] != 2} {
        line_error $line "vt takes an instance and a flavor"
      }
      lassign $arguments name flavor
      if {$flavor ni {L R SL}} {
        line_error $line "flavor $flavor is not one of L, R and SL"
      }
      set cell [find_one $line cells $name]
      check_movable $line $cell
      set current [get_property $cell ref_name]
      if {![regsub {_(L|R|SL)$} $current "_$flavor" master]} {
        line_error $line "$current has no threshold flavor in its name"
      }
      find_master $line $master
      check_same_function $line $cell $master
      watch $line [get_pins -of_objects $cell -filter "direction == output"]
    }
    buffer {
      if {[llength $arguments] < 4} {
        line_error $line "buffer takes a net, a cell, an instance name, a net name and load pins if any"
      }
      lassign $arguments net_name master name new_net
      if {$net_name ni $planned_nets} {
        find_one $line nets $net_name
      }
      find_master $line $master
      if {![get_property [lindex [get_lib_cells $master] 0] is_buffer]} {
        line_error $line "$master is not a buffer"
      }
      if {[llength [get_cells -quiet $name*]] > 0 || [llength [get_nets -quiet $new_net*]] > 0} {
        line_error $line "names beginning with $name or $new_net are taken"
      }
      foreach pin_name [lrange $arguments 4 end] {
        set pin [find_one $line pins $pin_name]
        if {$net_name ni $planned_nets && [get_full_name [get_nets -of_objects $pin]] ne $net_name} {
          line_error $line "load pin $pin_name is not on net $net_name"
        }
        watch $line $pin
      }
      if {[llength $arguments] == 4 && $net_name ni $planned_nets} {
        watch $line [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
      }
      lappend planned_nets $new_net
    }
    unbuffer {
      if {[llength $arguments] != 1} {
        line_error $line "unbuffer takes an instance"
      }
      set cell [find_one $line cells [lindex $arguments 0]]
      check_movable $line $cell
      if {![get_property [lindex [get_lib_cells [get_property $cell ref_name]] 0] is_buffer]} {
        line_error $line "[get_full_name $cell] is no buffer"
      }
      set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      watch $line [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    }
    spare {
      set connections [lsearch -all -inline $arguments *=*]
      set loads [lsearch -all -inline -not $arguments *=*]
      set name [lindex $loads 0]
      set loads [lrange $loads 1 end]
      if {![string match spare_* $name] || [llength $connections] == 0} {
        line_error $line "spare takes a spare_* instance, PIN=NET pairs and load pins if any"
      }
      set cell [find_one $line cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set output_net ""
      foreach connection $connections {
        lassign [split $connection =] pin_name net_name
        set mterm [[$inst getMaster] findMTerm $pin_name]
        # A spare flop's clock pin is of type CLOCK, and takes a clock net.
        if {$mterm eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          line_error $line "[get_full_name $cell] has no signal or clock pin $pin_name"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          set iterm [$inst findITerm $pin_name]
          if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            line_error $line "[get_full_name $cell] drives a net already, so it is in use"
          }
          if {$net_name in $planned_nets || [llength [get_nets -quiet $net_name]] > 0} {
            line_error $line "output net $net_name exists already"
          }
          set output_net $net_name
          lappend planned_nets $net_name
        } elseif {$net_name ni $planned_nets} {
          find_one $line nets $net_name
        }
      }
      if {[llength $loads] > 0 && $output_net eq ""} {
        line_error $line "load pins are given, but no output pin"
      }
      foreach pin_name $loads {
        set pin [find_one $line pins $pin_name]
        if {[get_property $pin direction] ne "input"} {
          line_error $line "load pin $pin_name is not an input"
        }
        watch $line $pin
      }
    }
    default {
      line_error $line "unknown kind [lindex $fields 0]"
    }
  }
}
puts "eco: every line checked"

# Time the start database
read_spef $start_spef
set slack_before [report_scenes "before the changes"]
report_watched before
set limits_before [limit_violations]

# Set wire values and routing layers as the routing stage does
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set trunk_nets [clock_trunk_nets {clk ring_clk}]
puts "eco: [llength $trunk_nets] clock trunk nets on $::clock_trunk_layers"
if {![info exists ::env(CLOCK_TRUNK_HOOK)]} {
  error "eco: CLOCK_TRUNK_HOOK names no script to keep the trunks on $::clock_trunk_layers"
}
source $::env(CLOCK_TRUNK_HOOK)

# Apply the changes
# Every net whose pins change is noted, so that its wires can be removed.
# Cells that change size or are new are the only ones the legalizer may move.
proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend ::changed_nets [[$iterm getNet] getName]
    }
  }
}

set changed_nets {}
set legalized {}
global_route -start_incremental
foreach change $changes {
  lassign $change line fields
  set arguments [lrange $fields 1 end]
  switch -- [lindex $fields 0] {
    resize -
    vt {
      set cell [get_cells [lindex $arguments 0]]
      set from [get_property $cell ref_name]
      if {[lindex $fields 0] eq "vt"} {
        regsub {_(L|R|SL)$} $from "_[lindex $arguments 1]" master
      } else {
        set master [lindex $arguments 1]
      }
      replace_cell $cell $master
      set inst [sta::sta_to_db_inst $cell]
      note_nets $inst
      lappend legalized $inst
      puts "eco: line $line, [get_full_name $cell] from $from to $master"
    }
    buffer {
      lassign $arguments net_name master name new_net
      set loads [lrange $arguments 4 end]
      if {[llength $loads] > 0} {
        set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
          -buffer_name $name -net_name $new_net]
      } else {
        set cell [insert_buffer -buffer_cell $master -net [get_nets $net_name] \
          -buffer_name $name -net_name $new_net]
      }
      set inst [sta::sta_to_db_inst $cell]
      note_nets $inst
      lappend legalized $inst
      set output [lindex [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] 0]
      puts "eco: line $line, [get_full_name $cell] ($master) on $net_name drives [get_full_name $output]"
    }
    unbuffer {
      set cell [get_cells [lindex $arguments 0]]
      set inst [sta::sta_to_db_inst $cell]
      note_nets $inst
      set name [get_full_name $cell]
      set db_name [$inst getName]
      remove_buffers $cell
      if {[$block findInst $db_name] ne "NULL"} {
        error "eco: line $line, $name was not removed"
      }
      puts "eco: line $line, $name removed"
    }
    spare {
      set connections [lsearch -all -inline $arguments *=*]
      set loads [lrange [lsearch -all -inline -not $arguments *=*] 1 end]
      set cell [get_cells [lindex [lsearch -all -inline -not $arguments *=*] 0]]
      set inst [sta::sta_to_db_inst $cell]
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach connection $connections {
        lassign [split $connection =] pin_name net_name
        set iterm [$inst findITerm $pin_name]
        set old_net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          set net [odb::dbNet_create $block $net_name]
          set output_net $net
        } else {
          set net [sta::sta_to_db_net [get_nets $net_name]]
        }
        # Free the tie net for the change
        # Spare ties and their nets are dont_touch, which bars any new
        # connection.
        if {$old_net ne "NULL"} {
          set net_dont_touch [$old_net isDoNotTouch]
          $old_net setDoNotTouch 0
          $iterm disconnect
          $old_net setDoNotTouch $net_dont_touch
        }
        # Drop a tie cell or a net that has no load left
        # A metal-only change keeps the tie and its net, because the tie is
        # in the base layers. Only the net's wires go.
        if {$old_net ne "NULL" && ![$old_net isSpecial]} {
          set others [$old_net getITerms]
          set tie_only [expr {[llength $others] == 1 && [[lindex $others 0] isOutputSignal]
            && [string match TIE* [[[[lindex $others 0] getInst] getMaster] getName]]}]
          if {$tie_only && $eco_mode eq "metal"} {
            puts "eco: line $line, tie [[[lindex $others 0] getInst] getName] kept with net [$old_net getName], which has no load left"
            lappend changed_nets [$old_net getName]
          } elseif {$tie_only} {
            set tie [[lindex $others 0] getInst]
            puts "eco: line $line, tie [$tie getName] removed with net [$old_net getName]"
            $tie setDoNotTouch 0
            $old_net setDoNotTouch 0
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
          } elseif {[llength $others] == 0 && [llength [$old_net getBTerms]] == 0} {
            $old_net setDoNotTouch 0
            odb::dbNet_destroy $old_net
          } else {
            lappend changed_nets [$old_net getName]
          }
        }
        # Connect the pin, lifting dont_touch from a tie net for it
        set net_dont_touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_dont_touch
        lappend changed_nets [$net getName]
      }
      # Move the loads, lifting dont_touch for the move as above
      # A spare load sits on its cluster's tie net, and a spare gate is
      # dont_touch itself.
      foreach pin_name $loads {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set old_net [$iterm getNet]
        set load [$iterm getInst]
        set load_dont_touch [$load isDoNotTouch]
        set net_dont_touch [$old_net isDoNotTouch]
        $load setDoNotTouch 0
        $old_net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output_net
        $old_net setDoNotTouch $net_dont_touch
        $load setDoNotTouch $load_dont_touch
        lappend changed_nets [$old_net getName]
      }
      $inst setDoNotTouch $dont_touch
      puts "eco: line $line, [get_full_name $cell] connected: $connections [join $loads]"
    }
  }
}

# Legalize the new and resized cells alone
# A metal-only change has no cell to legalize, so the placer does not run.
if {$eco_mode eq "metal"} {
  compare_instances "after the changes"
} else {
  set locked {}
  set start_locations {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {$inst in $legalized} {
      dict set start_locations $inst [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] cells locked, [dict size $start_locations] to legalize"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  dict for {inst location} $start_locations {
    if {[$inst getLocation] ne $location} {
      note_nets $inst
      lassign $location x y
      lassign [$inst getLocation] new_x new_y
      puts [format "eco: %s moved by %.3f um" [$inst getName] \
        [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]]
    }
  }
}

# Remove the wires of every changed net
set changed_nets [lsort -unique $changed_nets]
set destroyed 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $changed_nets] nets changed, wires of $destroyed removed"
global_connect
global_route -end_incremental

# Route in detail
# The router can stop at a pin that it finds no way into (DRT-1231), on nets
# that the changes did not touch. Their wires are removed and routing runs
# once more, which has cleared it on other blocks.
set drc_report $results_dir/5_eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s:,'"]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blocked $word
    }
  }
  if {[llength $blocked] == 0} {
    error "eco: DRT-1231 names no routed net: $message"
  }
  puts "eco: DRT-1231, wires of [join $blocked] removed, routing again"
  detailed_route -output_drc $drc_report -verbose 1
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "eco: $markers router violations left, see $drc_report"
if {$eco_mode eq "metal"} {
  compare_instances "after routing"
}

# Write the changed design
write_db $eco_db
write_def $eco_def

# Report on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_spef
read_spef $eco_spef
set slack_after [report_scenes "after the changes"]
report_watched after
report_clock_tree_figures "after the changes"
report_timing_figures

# Stop on new violations
# Written results are kept for a look, but the final stage does not run.
set limits_after [limit_violations]
puts "eco: slew, capacitance and fanout violations $limits_before before, $limits_after after"
foreach before $limits_before after $limits_after {
  if {$after > $before} {
    error "eco: the changes add slew, capacitance or fanout violations, see the report above"
  }
}
# Worst and total negative slack are compared as the tables print them, to
# 0.1 ps.
foreach before $slack_before after $slack_after {
  set before [format %.1f $before]
  set after [format %.1f $after]
  if {$after < 0 && $after < $before} {
    error "eco: the changes leave negative slack, see the tables above"
  }
}
