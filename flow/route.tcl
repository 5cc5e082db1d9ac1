# Routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/reports.tcl
source $flow_dir/modes.tcl

read_db $results_dir/4_cts.odb
set block [ord::get_db_block]

# Read constraints against the built tree, in both modes
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/shift.sdc"}]
if {[info exists ::env(REPAIR_SCAN_FREE)] && $::env(REPAIR_SCAN_FREE)} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en test_mode}]
} else {
  define_modes $sdc_file $shift_sdc
}

# Set wire values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
set ::extraction_rules $platform_dir/rcx_patterns.rules
set extraction_rules $::extraction_rules

# Bar cells that synthesis does not use
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"}]
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Keep signals under the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Restrict the trunks to their layers
set trunk_nets [clock_trunk_nets {clk ring_clk}]
puts "route: [llength $trunk_nets] clock trunk nets on $::clock_trunk_layers"
if {![info exists ::env(CLOCK_TRUNK_HOOK)]} {
  error "route: CLOCK_TRUNK_HOOK names no script to keep the trunks on $::clock_trunk_layers"
}
source $::env(CLOCK_TRUNK_HOOK)

# Route globally
# Overflow beyond the real tracks stops the router with an error, and so the
# stage, since detailed routing would only spend hours on it. Edges over the
# adjusted capacity with free tracks left are counted from its report.
set congestion_report $results_dir/route_congestion.rpt
proc route_globally {report} {
  file delete -force $report
  if {[catch {global_route -verbose -congestion_report_file $report} message]} {
    puts "route: global routing left overflow, see $report"
    error $message
  }
  # The router writes no report when no edge is over its capacity.
  set edges 0
  if {[file exists $report]} {
    set handle [open $report]
    set edges [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "route: no overflow, $edges gcell edges over the adjusted capacity with tracks free"
}
route_globally $congestion_report

# Repair timing on global routes
# ROUTE_SETUP_OPTIONS keeps this repair to the few cells on the failing paths.
# Left to its default, it buffered about a thousand nets for a few ends that
# missed by a few ps.
estimate_parasitics -global_routing
report_timing_figures
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set ::setup_options [expr {[info exists ::env(ROUTE_SETUP_OPTIONS)] ? $::env(ROUTE_SETUP_OPTIONS) : ""}]
repair_timing -setup -setup_margin $setup_margin {*}$::setup_options

# Repair hold at both corners
# The margin is that of the clock tree stage, and chosen there.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 5}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "route: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Repair slew with a margin
# Sign-off read up to 11% more slew than the router's extraction on long nets
# of the constant scan_en and its clock gate branch (run 31), which repair
# had left with the smallest cells. A 15% margin mended them for a few cells.
set cells_before [llength [$block getInsts]]
repair_limits -slew_margin 15
puts "route: slew repair with a margin added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement
global_connect
route_globally $congestion_report
estimate_parasitics -global_routing
report_timing_figures

# Check antenna rules
# ASAP7 defines no antenna rules and has no diode cell, so there is nothing to
# repair. A technology with rules gets them checked here.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers == 0} {
  puts "route: the technology has no antenna rules, antenna repair skipped"
} else {
  set diode [expr {[info exists ::env(DIODE_CELL)] ? $::env(DIODE_CELL) : ""}]
  if {$diode eq ""} {
    error "route: $antenna_layers layers have antenna rules, and DIODE_CELL names no diode"
  }
  repair_antennas $diode
}

# Route in detail
# Markers left are counted, not judged here, because sign-off's routing check
# runs the rules afresh on the written database.
set drc_report $results_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "route: $markers router violations left, see $drc_report"

# Repair on extracted wires
# Hold at FF and the last setup ends move once the wires are real, so a
# last repair runs on the router's extraction, in both modes.
if {![info exists ::env(ROUTED_REPAIR_HOOK)]} {
  error "route: ROUTED_REPAIR_HOOK names no script for the repair on extracted wires"
}
# The repair times with the test pins held and sees no slew behind them, so
# the cells of their trees are held as the limit repairs above left them:
# its area recovery would size them down where sign-off judges the slew.
set cells_before [llength [$block getInsts]]
set test_tree_cells [hold_test_pin_trees]
source $::env(ROUTED_REPAIR_HOOK)
release_test_pin_trees $test_tree_cells
puts "route: repair on extracted wires changed the cell count by [expr {[llength [$block getInsts]] - $cells_before}]"

# Write the routed design
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# Report on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/5_route.spef
read_spef $results_dir/5_route.spef
report_limits_free route
report_clock_tree_figures "after routing"
report_timing_figures
