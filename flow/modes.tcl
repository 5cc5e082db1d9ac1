# Timing modes of the layout stages

# Time the shift mode beside the functional one
# The functional scenes ss and ff come from the corners. Each shift scene takes
# the libraries of its corner under the shift constraints, so that a repair sees
# both modes at once and a hold fix of the shift mode is weighed against
# functional setup.
proc define_modes {func_sdc shift_sdc} {
  read_sdc -mode func $func_sdc
  set_propagated_clock [all_clocks]
  set libraries {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend libraries [[$iterator next] name]
  }
  $iterator finish
  set_mode shift
  dict for {corner tag} $::corner_names {
    define_scene ${corner}_shift -mode shift \
      -liberty [lsort -unique [lsearch -all -inline -regexp $libraries "_${tag}_|^fakeram"]]
  }
  read_sdc -mode shift $shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# Repair slew, load and fanout with the test pins free
# scan_en and test_mode are constant in both modes, so the timer gives the
# nets behind them no slew and the repair passes them by, while sign-off
# judges them. REPAIR_CONSTANT_NETS frees the two pins in the functional mode
# for the repair alone. Trials with REPAIR_SCAN_FREE have them free already.
proc test_pins_held {} {
  expr {[info exists ::env(REPAIR_CONSTANT_NETS)] && $::env(REPAIR_CONSTANT_NETS)
    && !([info exists ::env(REPAIR_SCAN_FREE)] && $::env(REPAIR_SCAN_FREE))}
}
proc repair_limits {args} {
  set free [test_pins_held]
  if {$free} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design {*}$args
  if {$free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

# Count the pins over the limits with the test pins free
# The last repairs of the routing stage keep the case analysis, so this shows
# whether a later step undid what repair_limits mended.
proc report_limits_free {tag} {
  if {![test_pins_held]} {
    return
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts [format "%s: pins over the limits with the test pins free: %d slew, %d capacitance, %d fanout" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
