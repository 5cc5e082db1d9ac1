# Final layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl

read_db $results_dir/5_eco.odb
set block [ord::get_db_block]

# Read constraints against the built tree
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires over them. Each threshold flavor has its own implant, so a gap
# takes fillers of the flavor beside it.
set filler_masters {}
foreach vt {L R SL} {
  lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Keep the fillers of a metal-only change
# Its database is a released final layout, filled already, and placing fill
# again would change the base layers. A database without fillers is no
# final layout, so the stage stops on it.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "functional"}]
if {$eco_mode eq "metal"} {
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
      incr fillers
    }
  }
  if {$fillers == 0} {
    error "final: the metal-only database holds no fillers"
  }
  puts "final: metal-only change, $fillers fillers kept from the base"
} else {
  filler_placement $filler_masters
}
global_connect

# Check placement and supplies
check_placement
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "final: $open_supplies supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final design
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_masters] $results_dir/6_final.v

# Report on the routed wires
read_spef $results_dir/5_eco.spef
report_clock_tree_figures "at the end"
report_timing_figures
