# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
source $flow_dir/planned_trees.tcl
source $flow_dir/modes.tcl

read_db $results_dir/2_scan.odb
set block [ord::get_db_block]

# Print the cell count across a step
proc count_cells {before step} {
  set after [llength [[ord::get_db_block] getInsts]]
  puts [format "place: cells %d to %d (%+d), %s" $before $after [expr {$after - $before}] $step]
  return $after
}

# Print the pins over each limit
proc count_limits {step} {
  puts [format "place: pins over the limits before %s: %d slew, %d capacitance, %d fanout" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Read constraints and apply the grade
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set grade_tcl [expr {[info exists ::env(GRADE_TCL)] ? $::env(GRADE_TCL) : "constraints/grade.tcl"}]
read_sdc $sdc_file
source $grade_tcl

# Set wire values
# M8 and M9 get a resistance only so that grid analysis runs, as the
# technology gives them none. No signal uses them.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# Keep signals under the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Bar cells that synthesis does not use
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"}]
set_dont_use [get_lib_cells $dont_use]

# Guard the channel mouths
# Soft blockages at both ends of each channel between macro columns keep the
# placer from packing the mouths, where the memory buses turn out of it.
set guides {}
set mouth_depth [expr {[info exists ::env(CHANNEL_MOUTH_DEPTH)] ? $::env(CHANNEL_MOUTH_DEPTH) : 6}]
if {$mouth_depth > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      set box [$inst getBBox]
      dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set lefts [lsort -integer [dict keys $columns]]
  foreach west [lrange $lefts 0 end-1] east [lrange $lefts 1 end] {
    set channel_x0 [lindex [dict get $columns $west] 0 0]
    if {$east - $channel_x0 < $dbu} {
      continue
    }
    set ys {}
    foreach box [concat [dict get $columns $west] [dict get $columns $east]] {
      lappend ys [lindex $box 1] [lindex $box 2]
    }
    set x0 [expr {$channel_x0 / double($dbu)}]
    set x1 [expr {$east / double($dbu)}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
    set core [$block getCoreArea]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    if {$y0 - $core_y0 > 1} {
      lappend guides [create_blockage -soft -region [list $x0 [expr {max($core_y0, $y0 - $mouth_depth)}] $x1 $y0]]
    }
    if {$core_y1 - $y1 > 1} {
      lappend guides [create_blockage -soft -region [list $x0 $y1 $x1 [expr {min($core_y1, $y1 + $mouth_depth)}]]]
    }
    puts [format "place: soft blockages at the mouths of the channel from %.1f to %.1f um" $x0 $x1]
  }
}

# Place globally
# The placer's own repair passes are not kept. They buffer the cells while
# the placement is still rough, and the buffers stay when the cells move
# closer. In a trial, kept passes left 15,500 buffers where the repair below
# needed 5,500, and 8,000 more cells after routing.
# Most slew repair at placement is on data nets that come out long, because
# the cells fill only a sixth of the core. A target density of 0.65 took the
# routed count from 60,923 to 59,788 cells on average over three seeds
# against 0.45, with 900 fewer slew repair buffers, no overflow and setup met
# on the router's extraction (run 29).
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]
set cell_count [llength [$block getInsts]]
set seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0 -random_seed $seed
set cell_count [count_cells $cell_count "global placement"]

# Plan the trees of wide register fan-outs
# PLANNED_FANOUT names registers whose outputs reach loads across the core.
# Left to the slew repair, each threshold bit of the eight-row layout, with
# 70 loads over 150 um, got strings of up to seven buffers in series, 530 ps
# ahead of the compares (run 40).
set fanout_patterns [expr {[info exists ::env(PLANNED_FANOUT)] ? $::env(PLANNED_FANOUT) : ""}]
set fanout_roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched [llength [lmap pattern $fanout_patterns {
    expr {[string match $pattern $name] ? $pattern : [continue]}
  }]]
  if {!$matched || ![[$inst getMaster] isSequential]} {
    continue
  }
  set queue [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pins [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? $load : [continue]}
    }]
    if {[llength $pins] > 16} {
      build_planned_tree $net $pins fanout_tree 12 40 4 50 1 1 BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
      lappend fanout_roots $net
      continue
    }

    # Follow the inverter that the scan flop's inverted output leaves
    foreach pin $pins {
      set load [$pin getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
}
if {[llength $fanout_patterns] > 0 && [llength $fanout_roots] == 0} {
  error "place: PLANNED_FANOUT matches no register with more than 16 loads"
}

# Place again around the planned trees
# The first placement drew the compares and the decrement toward the
# unbuffered fan-out, so they sat far from their own inputs.
if {[llength $fanout_roots] > 0} {
  global_placement -incremental -timing_driven -routability_driven -density $density \
    -keep_resize_below_overflow 0 -random_seed $seed
}

# Put each tree buffer back at the middle of its loads, leaves first
# The placement above spread the buffers, whose nets then broke the slew
# limit after routing, since the trees are kept from repair. The register
# and the inverter after it go beside the root, because where the placer left
# them they drove the root through strings of slew buffers.
foreach net $fanout_roots {
  set root [[lindex [lmap load [$net getITerms] {
    expr {[$load isInputSignal] ? $load : [continue]}
  }] 0] getInst]
  center_planned_tree $root fanout_tree_
  lassign [$root getLocation] root_x root_y
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    $cell setLocation $root_x $root_y
    if {[[$cell getMaster] isSequential]} {
      break
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
}
set cell_count [count_cells $cell_count "planned fan-out trees"]

# Place the spare cells
source $flow_dir/spares.tcl
set cell_count [count_cells $cell_count "spare cells"]

# Buffer the input ports
# Sign-off wants a buffer between every switching input and its logic; the
# reset pins otherwise drive their synchronizer and bypass gates directly.
buffer_ports -inputs
set cell_count [count_cells $cell_count "input port buffers"]

# Plan the trees of scan_en, test_mode and the core reset net
# Left to repair, scan_en took about 1,500 buffers for 12,900 pins, and the
# core reset net a tree of its own per run. Held constant in both modes,
# test_mode was left with one buffer at the port before a long wire, at
# 135 ps of slew at sign-off. Their trees are planned here and kept from
# later repairs. The clock gates get a buffer of their own here, since repair
# leaves a net alone that feeds a dont_touch cell and so left their pins on
# the port net at up to 245 ps of slew, and their tree in the clock tree
# stage, which moves them.
set planned [expr {[info exists ::env(PLANNED_TREES)] ? $::env(PLANNED_TREES) : "scan_en test_mode core_reset"}]
if {"scan_en" in $planned} {
  set scan_net [[$block findBTerm scan_en] getNet]
  set scan_pins {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_pins $iterm
    }
  }
  build_planned_tree $scan_net $scan_pins scan_en_tree 32 40 8 120
  set gate_pins {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set port_box [[$block findBTerm scan_en] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net scan_en -load_pins [get_pins $gate_pins] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 1.0}]] \
    -buffer_name scan_en_gate_buffer -net_name scan_en_gates
  puts "place: [llength $gate_pins] clock gate SE pins behind their own buffer"
}
if {"test_mode" in $planned} {
  set test_net [[$block findBTerm test_mode] getNet]
  set test_pins [lsearch -all -inline -not -exact [lmap iterm [$test_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  build_planned_tree $test_net $test_pins test_mode_tree 16 40 8 160
}
if {"core_reset" in $planned} {
  foreach {net pins} [core_reset_loads] {
    if {[llength $pins] > 16} {
      build_planned_tree $net $pins core_reset_tree 32 80 8 160
    }
  }
}
set cell_count [count_cells $cell_count "planned trees"]

# Repair slew, load and fanout
estimate_parasitics -placement
count_limits "limit repair"
repair_limits
set cell_count [count_cells $cell_count "limit repair"]

# Legalize
# The channel guides go once the cells are legal, as later stages need none.
detailed_placement
foreach guide $guides {
  odb::dbBlockage_destroy $guide
}

# Repair what legalization moved past the limits
estimate_parasitics -placement
count_limits "second limit repair"
repair_limits
set cell_count [count_cells $cell_count "second limit repair"]
detailed_placement
check_placement

# Check tap reach of every cell
lassign [tap_reach cells TAPCELL_ASAP7_75t_L] reach reach_at
puts [format "place: tap reach %.2f um at worst (%s)" $reach $reach_at]
if {$reach > 30.0} {
  error "place: $reach_at lies [format %.2f $reach] um from a tap, over 30 um"
}

# Connect supplies of new cells
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "place: $open_supplies supply pins are unconnected"
}

# Write the placed design
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results_dir/3_place.v

# Report area
estimate_parasitics -placement
report_design_area

# Count cells by threshold flavor
set flavors [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
    incr cells
  }
}
dict for {flavor count} $flavors {
  puts [format "place: %-2s %6d cells, %4.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

# Report slow-corner setup timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Estimate routing overflow
global_route -verbose -allow_congestion -congestion_report_file $results_dir/place_congestion.rpt
