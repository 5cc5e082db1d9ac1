# Derated timing model of one corner and mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

read_routed_design $corner
read_hold_parasitics

# Read the mode's constraints without port drivers
# The model would otherwise count the chip's driving cell into every arc.
# Each corner runs in a session of its own, because with several corners
# loaded the fast model gets the slow clock-to-output.
set ::clock_tree_built 1
set ::without_port_drivers 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts [format "timing_model: %s %s setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the model
set name [view_model_name $mode $corner]
set model $view_dir/$name.lib
write_timing_model -library_name $name $model

# Time the clock arcs again
# The model writer keeps the derates on the input checks but leaves them off
# the clock-to-output and clock tree arcs, which are then up to 10% off at
# SS. Each output and each clock pin is timed here with the derates at the
# clock slews and loads of its tables, and flow/derated_arcs.py puts those
# figures into the model.
set handle [open $model]
set text [read $handle]
close $handle
set slews {}
set loads {}
foreach {match slew_index load_index} [regexp -all -inline {variable_1 : input_net_transition;\s*variable_2 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);} $text] {
  lappend slews {*}[split $slew_index ,]
  lappend loads {*}[split $load_index ,]
}
set tree_slews {}
foreach {match slew_index} [regexp -all -inline {variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);} $text] {
  lappend tree_slews {*}[split $slew_index ,]
}
set own_loads [dict create]
foreach {match port load} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
  dict set own_loads $port $load
}
if {[llength $slews] == 0 || [llength $tree_slews] == 0 || [dict size $own_loads] == 0} {
  error "timing_model: no clock-to-output or clock tree tables found in $model"
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set arcs $view_dir/${design_name}_${corner}_arcs.tsv
set handle [open $arcs w]

# Time clock to output
foreach slew [lsort -real -unique $slews] {
  set_input_transition $slew [get_ports $clock_ports]
  foreach load [lsort -real -unique $loads] {
    dict for {port own} $own_loads {
      set_load [expr {max(0.0, $load - $own)}] [get_ports $port]
    }
    dict for {port own} $own_loads {
      foreach edge {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
          if {[llength $ends] > 0} {
            set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            puts $handle [join [list $slew $load $port $edge $side $arrival] \t]
          }
        }
      }
    }
  }
}

# Time the clock trees
# The latency lines of the report give the earliest and latest arrival at
# the clock's sinks, rise first.
foreach slew [lsort -real -unique $tree_slews] {
  set_input_transition $slew [get_ports $clock_ports]
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    with_output_to_variable report [list report_clock_latency -clock $clock -digits 4]
    set latencies [regexp -all -line -inline {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $report]
    if {[llength $latencies] != 6} {
      error "timing_model: no rise and fall latency of [get_name $clock] in:\n$report"
    }
    foreach {match early late} $latencies edge {rise fall} {
      puts $handle [join [list $slew - $port $edge tree_min $early] \t]
      puts $handle [join [list $slew - $port $edge tree_max $late] \t]
    }
  }
}
close $handle
# Raise the input hold tables by a guard
# Interpolation between the tables' index slews can give a chip a few
# hundredths of a ps more hold slack than the block has.
set hold_guard 0.5
puts [exec python3 $flow_dir/derated_arcs.py --model $model --arcs $arcs --hold-guard $hold_guard]
file delete $arcs
set_view_header $model [list "Timing model of $design_name in $mode mode at $corner, derated by the grade." \
                          "Written by flow/timing_model.tcl (make handoff) from the final database. Do not edit."]
puts "timing_model: $model"
