# Constraints of one mode, written out flat

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
set mode $::env(VIEW_MODE)

# Read the design at the setup corner
# The port budgets count from the register nearest the mean clock arrival,
# which the timer finds on the built tree. The written file names that
# register, so the chip can read it without the sign-off helpers.
read_routed_design SS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set sdc $view_dir/${design_name}_$mode.sdc
write_sdc $sdc
set_view_header $sdc [list "Constraints of $design_name in $mode mode, with the grade's derates." \
                        "Written by flow/constraints_view.tcl (make handoff) from the final database. Do not edit."]
puts "constraints_view: $sdc"
