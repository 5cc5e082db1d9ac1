# Extraction of the hand-off views

# Run with openroad -exit. The views are timed on an extraction made as
# sign-off makes its own, from the final DEF with the kit's rules and via
# resistances. Models timed on the router's extraction of the ECO stage asked
# up to 9.6 ps less hold at the scan inputs than sign-off, whose clock tree
# came out later and scan paths earlier.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
read_final_layout $::env(VIEW_DEF)

# Set the via resistances
# The kit's wire script needs the units of a cell library first.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform_dir/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts [format "parasitics: %s %.1f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

# Extract
# The kit has one RC corner, so one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $view_spef]
write_spef $view_spef
puts "parasitics: $view_spef"
