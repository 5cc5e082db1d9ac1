# Worst paths of the final layout

# Run with openroad -exit, once for each corner (SS, TT or FF) and mode (func
# or shift), given by REPORT_CORNER and REPORT_MODE. Parasitics are sign-off's
# of the corner where they exist, else the router's.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set def_file [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : "$results_dir/6_final.def"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set parasitics_dir [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "build/signoff/sketch_engine/parasitics"}]
set tag "report_paths: $mode $corner"

# Pick the parasitics
set spef_file $results_dir/5_eco.spef
foreach file [glob -nocomplain $parasitics_dir/*.spef] {
  if {[string match -nocase "*[string tolower $corner]*" [file tail $file]]} {
    set spef_file $file
  }
}
if {![file exists $spef_file]} {
  error "$tag: no parasitics at $spef_file"
}

# Read the layout and one corner's views
# The sequential cells come from copies whose clock gates pass the clock in
# scan shift too, so that the registers behind the gates are timed there.
source [file join [file dirname [file normalize [info script]]] .. flow clock_gate_liberty.tcl]
set liberty_dir [expr {[info exists ::env(REPORT_LIBERTY)] ? $::env(REPORT_LIBERTY) : "build/checks/liberty"}]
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
puts "$tag: parasitics from $spef_file"

# Print the three worst endpoints of each check
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "$tag: no $check paths found"
  }
  set rank 0
  foreach path [lrange $paths 0 2] {
    incr rank
    puts [format "%s: %s %d %+.1f ps from %s to %s" $tag $check $rank \
      [expr {[get_property $path slack] * 1.0}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
