# Floorplan and power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl

# Read technology, cells, memories and netlist
foreach lef $lef_files {
  read_lef $lef
}
set netlist [expr {[info exists ::env(SYNTH_NETLIST_FILES)] ? $::env(SYNTH_NETLIST_FILES) : "build/synth/$design_name.v"}]
read_verilog $netlist
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Take the outline of the row count
set lef_args {}
foreach lef [lrange $lef_files 1 end] {
  lappend lef_args --lef $lef
}
set rows [expr {[info exists ::env(ROWS)] ? $::env(ROWS) : 6}]
puts [exec python3 $flow_dir/floorplan.py outline --rows $rows {*}$lef_args --out-dir $results_dir]
source $results_dir/outline.tcl

# Make rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Derive macros, keep-out and pins from the floorplan
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {$value / double($dbu)}]]
  }
  return $values
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
puts "floorplan: die $die, core $core um"
puts [exec python3 $flow_dir/floorplan.py placement --die $die --core $core --rows $rows \
  --netlist $netlist {*}$lef_args --out-dir $results_dir]

# Place a macro found by master and instance name
proc place_macro_matching {master pattern x y orient} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master matching $pattern: [llength $found] instances ($found)"
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst [lindex $found 0]]
  $inst setPlacementStatus FIRM
  puts "floorplan: [lindex $found 0] at $x $y $orient"
}

# Match the macro count of the plan
proc check_macro_count {master count} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr found
    }
  }
  if {$found != $count} {
    error "floorplan: $found instances of $master, the plan places $count"
  }
}

# Find ports by name and direction, and note them as placed
set constrained_ports {}
proc port_names {direction args} {
  global constrained_ports
  set names {}
  foreach pattern $args {
    if {$direction eq "any"} {
      set ports [get_ports -quiet $pattern]
    } else {
      set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    }
    if {[llength $ports] == 0} {
      error "floorplan: no $direction port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  lappend constrained_ports {*}$names
  return $names
}

# Place macros and constrain pins
source $results_dir/placement.tcl
foreach port [get_ports *] {
  if {[lsearch -exact $constrained_ports [get_full_name $port]] < 0} {
    error "floorplan: port [get_full_name $port] has no edge"
  }
}

# Block the keep-out for cells and lower metal
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# Cut rows at the keep-out
# The tap step cuts rows around macros only, so rows that reach into the
# keep-out are shortened here to end at its west edge.
set cut_x [expr {round($keepout_x0 * $dbu)}]
set cut_y [expr {round($keepout_y0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y || [$box xMax] <= $cut_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($cut_x - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

# Insert taps and end caps
set tap_master TAPCELL_ASAP7_75t_L
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Check tap reach over every row
lassign [tap_reach rows $tap_master] reach reach_at
puts [format "floorplan: tap reach %.2f um at worst (%s)" $reach $reach_at]
if {$reach > 30.0} {
  error "floorplan: row $reach_at lies [format %.2f $reach] um from a tap, over 30 um"
}

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build core grid
# M5 straps come every 2.16 um: at 2.88 um the slow corner with default
# activity dropped 2.0% beside the key unmix logic, at 2.16 um 1.4%, for no
# loss of slack. M6 and M7 carry only the via stacks from M5 to M8. The cut
# pitches keep V6 and the M8 to M9 vias within the spacing rules, which the
# default via arrays break.
# The stacks are held to 8 cuts, so that their M6 pads stay 600 nm tall, under
# the deck's 640 nm limit for horizontal M6 (M6.W.2). V7 is built from the
# kit's VIA78, whose M7 pad encloses the cut by 11 nm at both ends
# (V7.M7.EN.1). A generated V7 array has no such enclosure, and where a strap
# ends under M8 it can hold one cut more than V6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -fixed_vias VIA78
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build memory grid
# M5 straps over each macro pick up its M4 supply pins. A halo of zero lets
# the core straps run up to the macro, so that the rails beside it get vias.
set memory_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memory_cells] -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -fixed_vias VIA78
pdngen

# Place pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Check grid and write
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
