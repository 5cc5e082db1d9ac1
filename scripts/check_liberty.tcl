# Port timing of the block for the timing model check

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/views.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set table_path $::env(CHECK_TABLE)
set tag "check_liberty: $mode $corner"

read_routed_design $corner
read_hold_parasitics

# Read the model's constraints
# The port budgets are read before the tree counts, so that they start at
# the clock edge on the block's pin, as the model's arcs do. Clock
# uncertainty is zeroed because the model leaves it to the chip.
set ::clock_tree_built 0
set ::without_port_drivers 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table {}

# Returns the port's worst path end of one side and edge, or nothing
proc worst_end {direction port side edge} {
  set ends [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $side]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

# Returns the data delay from the start of a path end to its end
proc data_delay {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Measure clock to output
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  foreach edge {rise fall} {
    foreach side {max min} {
      set end [worst_end to $port $side $edge]
      if {$end eq ""} {
        lappend table [list output_$side $port $edge none]
      } else {
        lappend table [list output_$side $port $edge [get_property [lindex [get_property $end points] end] arrival]]
      }
    }
  }
}

# Measure clock insertion delay
# The earliest and latest arrival over the clock pins of every register and
# macro of each clock, on rising and falling clock edges.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  if {![dict exists $sinks $name]} {
    error "$tag: no register is clocked by $name"
  }
  foreach edge {rise fall} time [lmap value [$clock waveform] {sta::time_sta_ui $value}] {
    set early [lmap pin [dict get $sinks $name] {get_property $pin arrival_min_$edge}]
    set late [lmap pin [dict get $sinks $name] {get_property $pin arrival_max_$edge}]
    lappend table [list latency_min $port $edge [expr {[tcl::mathfunc::min {*}$early] - $time}]]
    lappend table [list latency_max $port $edge [expr {[tcl::mathfunc::max {*}$late] - $time}]]
  }
}

# Measure the load of each input
# It is the wire and the largest pin load inside the block, without the
# port's own load from the constraints.
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  with_output_to_variable report [list report_net -digits 4 $port]
  if {![regexp {Pin capacitance:\s+[0-9.]+-([0-9.]+)} $report -> pins]
      || ![regexp {Wire capacitance:\s+([0-9.]+)} $report -> wire]
      || ![regexp -line "^\\s*[string map {[ \\[ ] \\]} $port] input port pin (\[0-9.\]+)" $report -> own]} {
    error "$tag: no capacitance read for $port from:\n$report"
  }
  lappend table [list capacitance $port - [expr {$pins - $own + $wire}]]
}

# Load the outputs as the model writer does for the input checks
# Some output nets also feed logic inside the block (rpt_valid and the
# registers behind rpt_data hold their own value), so the load outside an
# output moves the slews there, and with them the setup of rpt_ready. The
# model writer times the input checks with each output at the largest load
# that the model allows on it for setup, and with none for hold, so the
# inputs are timed here at those loads too.
set handle [open $view_dir/[view_model_name $mode $corner].lib]
set text [read $handle]
close $handle
set loaded 0
foreach {match port own limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);[^\}]*?max_capacitance : ([0-9.]+);} $text] {
  set_load -max [expr {max(0.0, $limit - $own)}] [get_ports $port]
  set_load -min 0 [get_ports $port]
  incr loaded
}
if {$loaded != [llength [all_outputs]]} {
  error "$tag: $loaded of [llength [all_outputs]] outputs have a load limit in the model"
}

# Measure input setup and hold
# Setup is how long before the capturing edge at the clock pin the data
# must arrive, hold how long after the edge it must stay.
set delay_ports {}
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    set end [worst_end from $port max $edge]
    if {$end eq ""} {
      lappend table [list setup $port $edge none]
    } elseif {[$end is_path_delay]} {
      lappend delay_ports $port
    } else {
      set period [get_property [get_property $end endpoint_clock] period]
      lappend table [list setup $port $edge [expr {[data_delay $end] - ([get_property $end required] - $period)}]]
    }
    set end [worst_end from $port min $edge]
    if {$end eq ""} {
      lappend table [list hold $port $edge none]
    } else {
      lappend table [list hold $port $edge [expr {[get_property $end required] - [data_delay $end]}]]
    }
  }
}

# Measure inputs under a maximum delay as clocked inputs
# A model arc can not ignore the clock latency, so it times these inputs
# against the clock pin like any other. The block is timed the same way.
# In shift the reset pins also reach the other clock's synchronizer, under
# the crossing bound, so the worst clocked path of every path group counts.
set delay_ports [lsort -unique $delay_ports]
if {[llength $delay_ports] > 0} {
  puts "$tag: [join $delay_ports {, }] timed against the clock, not their maximum delay"
  unset_path_exceptions -setup -from [get_ports $delay_ports]
  foreach port $delay_ports {
    foreach edge {rise fall} {
      set values {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          set period [get_property [get_property $end endpoint_clock] period]
          lappend values [expr {[data_delay $end] - ([get_property $end required] - $period)}]
        }
      }
      if {[llength $values] == 0} {
        error "$tag: $port $edge has no clocked setup path"
      }
      lappend table [list setup $port $edge [tcl::mathfunc::max {*}$values]]
    }
  }
}

set handle [open $table_path w]
puts $handle "# mode $mode, corner $corner, ps and fF"
foreach row $table {
  puts $handle [join $row \t]
}
close $handle
puts "$tag: [llength $table] figures in $table_path"
