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

# Cells of the test pins' trees
# The buffers and inverters that carry scan_en and test_mode from their ports
# to the cells that read them. Both pins are held in both modes, so a repair
# that times with them held sees no slew on these nets.
proc test_pin_tree_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name {scan_en test_mode} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "test_pin_tree_cells: no net on port $name"
    }
    lappend nets [$bterm getNet]
  }
  set cells [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

# Hold the test pins' trees as they are
# Marks the trees' cells dont_touch for a repair that times with the test pins
# held, and returns the cells that were not marked before, for
# release_test_pin_trees.
proc hold_test_pin_trees {} {
  set marked {}
  foreach inst [test_pin_tree_cells] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
  puts "held [llength $marked] cells of the test pins' trees"
  return $marked
}
proc release_test_pin_trees {marked} {
  foreach inst $marked {
    $inst setDoNotTouch 0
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
