# Hold fixes on narrow windows

# Run with the layout tool on the routed database (ECO_SEARCH_DB) with an
# extraction made as sign-off makes its own (ECO_SEARCH_SPEF). For each
# endpoint under ECO_HOLD_TARGET ps of hold at FF, cells on its worst hold
# path, and the clock buffer of a macro endpoint, are swapped one at a time
# for cells of the same function, in every size and flavor, and the swap that
# raises the lower of the endpoint's setup and hold slack most is kept, until
# both reach the target or no swap helps. No swap may take the design's worst
# setup or hold slack under the target or the slack it had, or add a pin over
# the slew, capacitance or fanout limits. The kept swaps are
# written to ECO_SEARCH_OUT as resize lines of the ECO stage.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/corners.tcl
source $flow_dir/modes.tcl

foreach name {ECO_SEARCH_DB ECO_SEARCH_SPEF ECO_SEARCH_OUT} {
  if {![info exists ::env($name)]} {
    error "hold_window_eco: $name is not set"
  }
}
set target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2.0}]

read_db $::env(ECO_SEARCH_DB)
set ::clock_tree_built 1
define_modes constraints/func.sdc constraints/shift.sdc
read_spef $::env(ECO_SEARCH_SPEF)

# Worst slacks over every scene
proc worst {} {
  set setup 1e9
  set hold 1e9
  foreach scene {ss ff ss_shift ff_shift} {
    set setup [expr {min($setup, [worst_slack -max -scene $scene])}]
    set hold [expr {min($hold, [worst_slack -min -scene $scene])}]
  }
  return [list $setup $hold]
}

# Pins over the slew, capacitance and fanout limits, counted as the ECO stage
# counts them, which refuses a list that adds any
proc limit_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
proc within_limits {counts start} {
  foreach count $counts allowed $start {
    if {$count > $allowed} {
      return 0
    }
  }
  return 1
}

# Slacks of one endpoint pin
proc pin_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Cells of the same function
proc alternatives {cell} {
  set current [get_property $cell ref_name]
  if {![regexp {^(.*?)(x[0-9p]+f?)?_ASAP7_75t_(L|R|SL)$} $current -> family]} {
    return {}
  }
  set names {}
  foreach lib_cell [get_lib_cells -quiet */${family}*_ASAP7_75t_*] {
    lappend names [get_name $lib_cell]
  }
  if {[string match BUF* $family]} {
    foreach lib_cell [get_lib_cells -quiet */HB*_ASAP7_75t_*] {
      lappend names [get_name $lib_cell]
    }
  }
  set pins [lsort [lmap pin [get_lib_pins $current/*] {get_property $pin name}]]
  set same {}
  foreach name [lsort -unique $names] {
    if {$name eq $current || [string match *x1p* $name] || [string match *xp33* $name]} {
      continue
    }
    if {[lsort [lmap pin [get_lib_pins $name/*] {get_property $pin name}]] eq $pins} {
      lappend same $name
    }
  }
  return $same
}

lassign [worst] start_setup start_hold
set start_limits [limit_counts]
puts [format "hold_window_eco: worst setup %.1f ps, hold %.1f ps, target %.1f ps" $start_setup $start_hold $target]
set floor_setup [expr {min($start_setup, $target)}]
set floor_hold [expr {min($start_hold, $target)}]

set lines {}
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $target -group_path_count 50 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "hold_window_eco: [llength $endpoints] endpoints under $target ps of hold at FF"

foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set path [lindex [find_timing_paths -path_delay min -scenes ff -to $pin] 0]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output"} {
      set cell [get_cells -of_objects $point_pin]
      if {![get_property $cell is_sequential] && ![string match fakeram* [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  set owner [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $owner]/clk]
  if {[llength $clock_pin] == 1} {
    set clock_net [get_nets -of_objects $clock_pin]
    foreach driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"] {
      lappend cells [get_full_name [get_cells -of_objects $driver]]
    }
  }
  lassign [pin_slacks $pin] setup hold
  puts [format "hold_window_eco: %s setup %.1f ps, hold %.1f ps, %d cells to try" $endpoint $setup $hold [llength $cells]]

  while {min($setup, $hold) < $target} {
    set best ""
    set best_score [expr {min($setup, $hold)}]
    foreach name $cells {
      set cell [get_cells $name]
      set current [get_property $cell ref_name]
      foreach master [alternatives $cell] {
        replace_cell $cell $master
        lassign [pin_slacks $pin] try_setup try_hold
        lassign [worst] all_setup all_hold
        set score [expr {min($try_setup, $try_hold)}]
        if {$score > $best_score + 0.05 && $all_setup >= $floor_setup && $all_hold >= min($floor_hold, $score)
            && [within_limits [limit_counts] $start_limits]} {
          set best [list $name $master $current]
          set best_score $score
        }
        replace_cell $cell $current
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best name master current
    replace_cell [get_cells $name] $master
    lassign [pin_slacks $pin] setup hold
    puts [format "hold_window_eco: %s from %s to %s, setup %.1f ps, hold %.1f ps" $name $current $master $setup $hold]
    lappend lines [list $name $master $current $endpoint]
  }
  if {min($setup, $hold) < $target} {
    puts [format "hold_window_eco: %s left at setup %.1f ps, hold %.1f ps" $endpoint $setup $hold]
  }
}

# Write the kept swaps
# A cell swapped twice keeps its last cell.
set final [dict create]
foreach line $lines {
  lassign $line name master current endpoint
  dict set final $name [list $master $endpoint]
}
set handle [open $::env(ECO_SEARCH_OUT) w]
dict for {name record} $final {
  lassign $record master endpoint
  puts $handle "# Hold window of $endpoint"
  puts $handle "resize $name $master"
}
close $handle
lassign [worst] end_setup end_hold
puts [format "hold_window_eco: %d swaps, worst setup %.1f ps, hold %.1f ps, in %s" [dict size $final] $end_setup $end_hold $::env(ECO_SEARCH_OUT)]
