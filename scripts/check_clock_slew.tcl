# Clock tree slew, skew and insertion delay

# Run with openroad -exit, once for each corner (SS, TT or FF) and mode (func
# or shift), given by CHECK_CORNER and CHECK_MODE.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results_dir/6_final.def"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]

# Take sign-off's parasitics of the corner where they exist, else the router's
set spef_file $results_dir/5_eco.spef
if {![file exists $spef_file]} {
  set spef_file $results_dir/5_route.spef
}
set parasitics_dir [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "build/signoff/sketch_engine/parasitics"}]
foreach file [glob -nocomplain $parasitics_dir/*.spef] {
  if {[string match -nocase "*[string tolower $corner]*" [file tail $file]]} {
    set spef_file $file
  }
}
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set limit 60.0
set tag "check_clock_slew: $mode $corner"

# Read the layout and one corner's views
# The sequential cells come from copies whose clock gates pass the clock in
# scan shift too, so that the registers behind the gates are timed there.
source [file join [file dirname [file normalize [info script]]] .. flow clock_gate_liberty.tcl]
set liberty_dir [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "build/checks/liberty"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram_256x64} {
  read_lef $platform_dir/lef/$memory.lef
}
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    set path $platform_dir/lib/NLDM/asap7sc7p5t_$file
    if {[string match SEQ_* $file]} {
      set path [clock_gate_liberty $path $liberty_dir]
    }
    read_liberty $path
  }
}
foreach memory {fakeram7_256x256 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# List every pin of both trees
source [file join [file dirname [file normalize [info script]]] .. flow clock_nets.tcl]
set block [ord::get_db_block]
set pins {}
set ports {}
set port_net_pins {}
foreach clock {clk ring_clk} {
  lappend ports $clock
  dict for {name kind} [clock_net_kinds $clock] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend pins $pin
      if {[llength [$net getBTerms]] > 0} {
        lappend port_net_pins $pin
      }
    }
  }
}
puts "$tag: [llength $pins] pins and [llength $ports] ports on the clock trees, parasitics from $spef_file"

# Read the slew at each pin
# A pin without a slew is counted, not judged.
set worst 0.0
set worst_pin ""
set inner 0.0
set inner_pin ""
set over {}
set untimed 0
foreach name [concat $ports $pins] {
  if {[lsearch -exact $ports $name] >= 0} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  set slew [get_property $object slew_max]
  if {$slew == 0.0} {
    incr untimed
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $inner && [lsearch -exact $ports $name] < 0 && [lsearch -exact $port_net_pins $name] < 0} {
    set inner $slew
    set inner_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $slew $name]
  }
}
puts [format "%s: worst slew %.1f ps at %s, limit %.0f ps, %d pins without a clock edge" \
  $tag $worst $worst_pin $limit $untimed]
puts [format "%s: worst slew %.1f ps at %s beyond the port nets" $tag $inner $inner_pin]

# Report insertion delay and skew
# Arrivals are taken midway between early and late at each register, as the
# port budgets take them, so the derates do not count as skew. SRAM clock
# pins are listed apart, since they are clocked ahead on purpose.
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name registers means
  set times {}
  dict for {pin corners} $registers {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: %s insertion delay %.1f ps mean over %d registers, %.1f to %.1f, skew %.1f ps" \
    $tag $clock $mean [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival $clock]} {
      set time [expr {[lindex [dict values [dict get $arrival $clock]] 0] * 1e12}]
      puts [format "%s: %s at %.1f ps, %.1f ps ahead of the register mean" $tag [get_full_name $pin] $time [expr {$mean - $time}]]
    }
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Report utilization
report_design_area

if {[llength $over] > 0} {
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "%s: %.1f ps at %s" $tag {*}$entry]
  }
  puts "$tag: FAIL, [llength $over] clock pins over $limit ps"
  exit 1
}
puts "$tag: pass"
