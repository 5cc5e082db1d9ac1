# Repair cells by cause

# Run with the layout tool on a stage's database (CAUSE_DB, an .odb or a DEF),
# with the router's or sign-off's parasitics (CAUSE_SPEF) or estimated wires.
# Writes one line a repair cell to CAUSE_TABLE: name, origin, cell, root
# driver pin, whether the root lies on the core reset net, the worst setup
# slack through the root in the functional mode at SS, the worst hold slack
# through the cell in each mode at FF, and the startpoint and endpoint of
# the worst setup path through the root.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/corners.tcl
source $flow_dir/modes.tcl

set db_file $::env(CAUSE_DB)
set table_file $::env(CAUSE_TABLE)

# Read the layout
if {[file extension $db_file] eq ".def"} {
  source $flow_dir/libraries.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]

# Time both modes against the built tree
set ::clock_tree_built 1
define_modes constraints/func.sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
if {[info exists ::env(CAUSE_SPEF)]} {
  read_spef $::env(CAUSE_SPEF)
  set wires "parasitics of $::env(CAUSE_SPEF)"
} elseif {[llength [[lindex [$block getNets] 0] getWire]] > 0} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "repair_causes: timed on $wires"

# Name the origin of a cell from the name that its step gave it
proc origin_of {name} {
  foreach {label pattern} {
    hold {^hold[0-9]+$}
    setup {^rebuffer[0-9]+$}
    limits {^load_[a-z]+[0-9]+$}
    rebuilt {^remap[0-9]+$}
  } {
    if {[regexp $pattern $name]} {
      return $label
    }
  }
  return ""
}

# Find the driver of a cell's first input
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          return [list pin $driver]
        }
      }
      foreach bterm [$net getBTerms] {
        return [list port $bterm]
      }
      return ""
    }
  }
  return ""
}

# Collect a net with the buffers and inverters behind it
proc buffered_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Collect the core reset net
# It starts at the last stage of the core reset synchronizer and runs through
# the test-mode bypass and every buffer and inverter behind it.
set reset_nets [dict create]
set stage_inst [$block findInst {u_core_reset.stage[2]$_DFF_P_}]
if {$stage_inst eq "NULL"} {
  error "repair_causes: no register u_core_reset.stage\[2\]"
}
set test_mode_nets [buffered_nets [[$block findBTerm test_mode] getNet]]
set queue {}
foreach iterm [$stage_inst getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend queue [$iterm getNet]
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $reset_nets [$net getName]]} {
    continue
  }
  dict set reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set bypass 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] in $test_mode_nets} {
        set bypass 1
      }
    }
    if {[regexp {^(BUF|INV|HB)} $master] || $bypass} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
}
puts "repair_causes: [dict size $reset_nets] nets on the core reset net"

# Trace each repair cell to its root
set table [open $table_file w]
set counted 0
set roots [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set origin [origin_of $name]
  if {$origin eq ""} {
    continue
  }
  lassign [input_driver $inst] kind driver
  set depth 0
  while {$kind eq "pin" && [origin_of [[$driver getInst] getName]] in {setup limits hold} && $depth < 200} {
    lassign [input_driver [$driver getInst]] kind driver
    incr depth
  }
  if {$kind eq ""} {
    set root "none"
    set root_net ""
  } elseif {$kind eq "port"} {
    set root [$driver getName]
    set root_net [[$driver getNet] getName]
  } else {
    set root "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set root_net [[$driver getNet] getName]
  }
  set on_reset [expr {$root_net ne "" && [dict exists $reset_nets $root_net]}]

  # Time the root once
  if {![dict exists $roots $root]} {
    set setup "" ; set start "" ; set end ""
    set pin [get_pins -quiet $root]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $root]
    }
    if {[llength $pin] == 1} {
      set paths [find_timing_paths -through $pin -path_delay max -scenes ss -group_path_count 1]
      if {[llength $paths] > 0} {
        set path [lindex $paths 0]
        set setup [format %.1f [get_property $path slack]]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    dict set roots $root [list $setup $start $end]
  }
  lassign [dict get $roots $root] setup start end

  # Time hold through the cell in each mode
  set holds {}
  foreach scene {ff ff_shift} {
    set output [lindex [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    set slack ""
    if {$output ne ""} {
      set paths [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1]
      if {[llength $paths] > 0} {
        set slack [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    lappend holds $slack
  }
  puts $table [join [list $name $origin [[$inst getMaster] getName] $root $on_reset $setup {*}$holds $start $end] "\t"]
  incr counted
}
close $table
puts "repair_causes: $counted repair cells from [dict size $roots] roots in $table_file"
