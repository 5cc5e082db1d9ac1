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
# judges them. REPAIR_CONSTANT_NETS frees the two pins in the current mode for
# the repair alone.
proc repair_limits {args} {
  set free [expr {[info exists ::env(REPAIR_CONSTANT_NETS)] && $::env(REPAIR_CONSTANT_NETS)}]
  if {$free} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design {*}$args
  if {$free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}
