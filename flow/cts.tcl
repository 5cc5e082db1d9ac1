# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/reports.tcl
source $flow_dir/modes.tcl
source $flow_dir/planned_trees.tcl

read_db $results_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Print the cell count across a step
proc count_cells {before step} {
  set after [llength [[ord::get_db_block] getInsts]]
  puts [format "cts: cells %d to %d (%+d), %s" $before $after [expr {$after - $before}] $step]
  return $after
}

# Print the pins over each limit
proc count_limits {step} {
  puts [format "cts: pins over the limits before %s: %d slew, %d capacitance, %d fanout" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Read constraints and apply the grade
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
read_sdc $sdc_file

# Set wire values
# Clock wires are estimated on M5, whose resistance is close to that of the
# M6 and M7 trunks, and far below the platform's clock figure.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Bar cells that synthesis does not use
# The hold delay cells (HB*) are freed, since each one replaces two or three
# small buffers in hold repair.
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"}]
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Take the SRAM clock pins off the clock
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree after it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend memory_clocks $inst
  $pin disconnect
}
puts "cts: [llength $memory_clocks] SRAM clock pins taken off their nets"

# Build the trees
# The slew aim leaves room below the 60 ps limit for routed wires at the slow
# corner. The skew bound keeps port registers near the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_slew [expr {[info exists ::env(CTS_MAX_SLEW)] ? $::env(CTS_MAX_SLEW) : 45}]
set tree_skew [expr {[info exists ::env(CTS_MAX_SKEW)] ? $::env(CTS_MAX_SKEW) : 25}]
set cell_count [llength [$block getInsts]]
set tree_options {}
# Bound the trunk's wires on a wide outline
# On the eight-row outline, 322 um wide, a net from the first to the second
# level of the tree ran about 130 um and reached 87 ps of slew at SS. A wide
# outline sets CTS_BUFFER_DISTANCE, so that the tree builder puts buffers into
# such wires while it still balances the branches.
if {[info exists ::env(CTS_BUFFER_DISTANCE)] && $::env(CTS_BUFFER_DISTANCE) ne ""} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)
  puts "cts: buffers at most $::env(CTS_BUFFER_DISTANCE) um apart on the trunk"
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew $tree_slew -max_skew $tree_skew {*}$tree_options
set ::clock_tree_built 1
set cell_count [count_cells $cell_count "clock tree"]

# Buffer each clock port
# The port's driving cell and its 10 fF load leave little slew for the wire to
# the root buffer, which the tree builder puts at the middle of the tree. The
# root is moved to the port, and a small buffer ahead of it shows the driving
# cell the least input capacitance.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set y [expr {max([$pin_box yMin], [$core yMin])}]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation [expr {max([$pin_box xMin] - [[$root getMaster] getWidth] / 2, [$core xMin])}] $y
    puts "cts: [$root getName] moved beside port $port"
    dict set roots $port $root
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# Repeat a long root net
# With the root at the port, its net runs to the first level of the tree
# across half the core. At about 130 um that wire alone reaches the 60 ps
# clock slew limit at SS on M6 and M7, so a net whose farthest load lies more
# than 100 um from the root gets a repeater halfway, which serves every load.
set trunk_reach [expr {100 * $dbu}]
foreach port {clk ring_clk} {
  set root [dict get $roots $port]
  set root_net [[$root findITerm Y] getNet]
  lassign [$root getLocation] root_x root_y
  set far 0
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $root_x) + abs($y - $root_y))}]
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads == 0 || $far <= $trunk_reach} {
    puts [format "cts: root net of %s reaches %.1f um, no repeater" $port [expr {$far / double($dbu)}]]
    continue
  }
  set middle_x [expr {($root_x + $sum_x / double($loads)) / 2.0 / $dbu}]
  set middle_y [expr {($root_y + $sum_y / double($loads)) / 2.0 / $dbu}]
  insert_buffer -net [$root_net getName] -buffer_cell BUFx16f_ASAP7_75t_L -location [list $middle_x $middle_y] \
    -buffer_name ${port}_trunk_repeater -net_name ${port}_trunk
  puts [format "cts: root net of %s reaches %.1f um, repeater at %.1f %.1f um" $port \
    [expr {$far / double($dbu)}] $middle_x $middle_y]
}
detailed_placement
estimate_parasitics -placement

# Find the arrival of a rising clock edge at a pin
# The arrival is taken midway between early and late, as for the register mean.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# List the ungated tree buffers of clk with their arrival and place
set register_mean [mean_clock_arrival clk ss]
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set arrival [rise_arrival [$inst getName]/Y clk ss]
    if {$arrival ne ""} {
      lassign [$inst getLocation] x y
      lappend taps [list [$output getNet] $arrival $x $y]
    }
    lappend queue [$output getNet]
  }
}
puts [format "cts: register mean arrival %.1f ps at ss, %d tree buffers to tap" $register_mean [llength $taps]]

# Hang the SRAMs on the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from a tree
# buffer within reach. Each trial takes the untried tap whose arrival plus the
# delay of the new stage lands nearest the lead ahead of the register mean,
# and the delay of the stage is measured again. The closest trial is kept.
# The lead pays for the 50 ps of hold that SRAM inputs need, out of the setup
# slack that the paths into them have.
set memory_lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : 40}]
set target [expr {$register_mean - $memory_lead}]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set nearby [dict create]
set stage_delay [dict create]
set buffers [dict create]
set index 0
foreach inst $memory_clocks {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]

  foreach reach {60 120 240 100000} {
    set near {}
    foreach tap $taps {
      lassign $tap net arrival x y
      if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) <= $reach} {
        lappend near [list $net $arrival]
      }
    }
    if {[llength $near] >= 8} {
      break
    }
  }
  dict set nearby $inst $near
  dict set stage_delay $inst 25.0

  set buffer [odb::dbInst_create $block $tap_master sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation [expr {$pin_x + $side * round(1.5 * $dbu) - ($side < 0 ? [$tap_master getWidth] : 0)}] \
    [expr {$pin_y - [$tap_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set buffers $inst $buffer
  incr index
}
global_connect
detailed_placement

# Try the taps
set best [dict create]
for {set trial 0} {$trial < 6} {incr trial} {
  set tried [dict create]
  dict for {inst near} $nearby {
    set delay [dict get $stage_delay $inst]
    set ranked [lsort -real -index 0 [lmap tap $near {
      list [expr {abs([lindex $tap 1] + $delay - $target)}] {*}$tap
    }]]
    lassign [lindex $ranked 0] miss net arrival
    dict set nearby $inst [lmap item [lrange $ranked 1 end] {lrange $item 1 2}]
    dict set tried $inst [list $net $arrival]
    set input [[dict get $buffers $inst] findITerm A]
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  dict for {inst choice} $tried {
    lassign $choice net tap_arrival
    set arrival [rise_arrival [$inst getName]/clk clk ss]
    dict set stage_delay $inst [expr {$arrival - $tap_arrival}]
    set miss [expr {abs($arrival - $target)}]
    if {![dict exists $best $inst] || $miss < [lindex [dict get $best $inst] 0]} {
      dict set best $inst [list $miss $net]
    }
  }
}
dict for {inst choice} $best {
  set input [[dict get $buffers $inst] findITerm A]
  $input disconnect
  $input connect [lindex $choice 1]
}
estimate_parasitics -placement
foreach inst $memory_clocks {
  set arrival [rise_arrival [$inst getName]/clk clk ss]
  puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of the register mean" \
    [$inst getName] $arrival [expr {$register_mean - $arrival}]]
}

set cell_count [count_cells $cell_count "clock port buffers and SRAM clock taps"]

# Plan the clock gates' scan enable tree
# The tree stage has placed the clock gates now. Their SE pins leave the net
# that placement repaired, whose emptied buffers are removed, and get a
# planned tree from the clock gates' own scan_en buffer. Left to repair, the
# net became a string of the smallest cells, which sign-off read at 141 ps of
# slew at SS.
set gate_buffer ""
foreach inst [$block getInsts] {
  if {[string match scan_en_gate_buffer* [$inst getName]]} {
    set gate_buffer $inst
  }
}
if {$gate_buffer eq ""} {
  error "cts: no scan_en_gate_buffer"
}
set gate_net [[$gate_buffer findITerm Y] getNet]
set repeaters {}
set gate_pins {}
set queue [list $gate_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gate_pins $iterm
    } elseif {[regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
      lappend repeaters $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      error "cts: [$inst getName] ($master) is on the clock gates' scan enable net"
    }
  }
}
foreach pin $gate_pins {
  $pin disconnect
}
foreach inst [lreverse $repeaters] {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "cts: [llength $gate_pins] clock gate SE pins taken off [llength $repeaters] repair cells"
build_planned_tree $gate_net $gate_pins scan_en_gate_tree 8 40 8 120
detailed_placement
set cell_count [count_cells $cell_count "clock gate scan enable tree"]

# Stitch the scan chains along the clock leaves
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement
set cell_count [count_cells $cell_count "scan stitching"]

# Restrict the trunks to their layers
# Set before repair, so that estimates price the trunks on these layers.
set trunk_nets [clock_trunk_nets {clk ring_clk}]
puts "cts: [llength $trunk_nets] clock trunk nets on $::clock_trunk_layers"
if {![info exists ::env(CLOCK_TRUNK_HOOK)]} {
  error "cts: CLOCK_TRUNK_HOOK names no script to keep the trunks on $::clock_trunk_layers"
}
source $::env(CLOCK_TRUNK_HOOK)

# Time ports against the tree, in both modes
# The constraints are read again now that the tree is built, so that port
# budgets count from the register nearest the mean arrival. Setup is repaired
# under the functional case analysis, where scan_en and test_mode are low, and
# hold in both modes. Freeing the two pins in the functional mode instead
# timed rst_n through the reset bypass to every register within one core
# period, which no mode asks for. REPAIR_SCAN_FREE=1 restores that for trials.
set shift_sdc [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/shift.sdc"}]
set scan_free [expr {[info exists ::env(REPAIR_SCAN_FREE)] && $::env(REPAIR_SCAN_FREE)}]
if {$scan_free} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en test_mode}]
} else {
  define_modes $sdc_file $shift_sdc
}
estimate_parasitics -placement

report_clock_tree_figures "after the tree"

# Repair limits and setup
count_limits "limit repair"
repair_limits
set cell_count [count_cells $cell_count "limit repair"]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
# Setup repair sizes and rebuilds logic but buffers no nets. With buffering,
# it put about 7,000 buffers on paths that met, for some 150 ends that sizing
# had left within 50 ps (run 29).
set setup_options [expr {[info exists ::env(SETUP_REPAIR_OPTIONS)] ? $::env(SETUP_REPAIR_OPTIONS) : "-skip_buffering"}]
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
set cell_count [count_cells $cell_count "setup repair"]

# Repair hold at both corners in both modes
# Hold is aimed 5 ps past the 8 ps uncertainty, and the routing stage ends
# with a repair on extracted wires. Margins of 5 and 10 ps placed the same
# count within 54 cells on one placement (run 29).
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin
set cell_count [count_cells $cell_count "hold repair"]

# Mend slew left by setup repair
count_limits "second limit repair"
repair_limits
set cell_count [count_cells $cell_count "second limit repair"]

# Legalize
detailed_placement
check_placement
global_connect

# Write the design
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def

# Report
estimate_parasitics -placement
report_clock_tree_figures "after repair"
report_timing_figures
