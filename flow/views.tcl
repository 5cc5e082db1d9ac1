# Hand-off view sessions

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set design_name [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "sketch_engine"}]
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/flow/6_final.odb"}]
set view_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "build/handoff/spef/${design_name}_SS.spef"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/handoff"}]
set view_liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$view_dir/liberty"}]
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
set_thread_count $num_cores
file mkdir $view_dir
set views_dir [file dirname [file normalize [info script]]]
source $views_dir/clock_gate_liberty.tcl

# Read one corner's cell views
# The SRAMs have a typical view only, which serves every corner. The
# sequential cells are read from copies whose clock gates pass the clock in
# scan shift too.
proc read_corner_libraries {corner} {
  global platform_dir view_liberty
  if {$corner ni {SS TT FF}} {
    error "views: corner $corner is none of SS, TT and FF"
  }
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      set path $platform_dir/lib/NLDM/asap7sc7p5t_$file
      if {[string match SEQ_* $file]} {
        set path [clock_gate_liberty $path $view_liberty]
      }
      read_liberty $path
    }
  }
  foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
  }
}

# Read the final layout from its DEF
# The open tools can not read the router's database.
proc read_final_layout {def} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_lef $platform_dir/lef/$memory.lef
  }
  read_def $def
}

# Returns the name of a timing model
# The functional models keep the names that they had before the shift models.
proc view_model_name {mode corner} {
  global design_name
  if {$mode eq "func"} {
    return ${design_name}_$corner
  }
  return ${design_name}_${mode}_$corner
}

# Read the routed design and its parasitics
proc read_routed_design {corner} {
  global view_db view_spef
  read_db $view_db
  read_corner_libraries $corner
  read_spef $view_spef
}

# Read the hold side without the wires of the inputs
# Sign-off's timer books the wire from an input pin to its first cells to the
# port's driver, and a chip's timer drives the model's pin as one load. Timed
# from an ideal edge at the pin, that wire added up to 2.5 ps of delay and
# 5.7 ps of slew at the scan inputs, and so took up to 2.7 ps off their hold
# checks. Early timing therefore reads a copy of the extraction in which the
# wires of the inputs, clocks included, have no resistance. Late timing keeps
# them.
proc read_hold_parasitics {} {
  global view_spef view_dir views_dir
  set copy $view_dir/hold_parasitics.[pid].spef
  puts [exec python3 $views_dir/hold_parasitics.py $view_spef $copy]
  read_spef -min $copy
  file delete $copy
}

# Replace a written file's leading comment lines with our own
# The writers put their own name and inputs there, which a committed view
# must not carry from one tool version to the next. Comment lines inside a
# Liberty file go too, for the same reason.
proc set_view_header {path lines} {
  set handle [open $path]
  set body [split [read $handle] \n]
  close $handle
  while {[llength $body] > 0 && [regexp {^\s*(#|/\*)} [lindex $body 0]]} {
    set body [lrange $body 1 end]
  }
  if {[file extension $path] eq ".lib"} {
    set body [lsearch -all -inline -not -regexp $body {^\s*/\*.*\*/\s*$}]
  }
  set header {}
  foreach line $lines {
    if {[file extension $path] eq ".lib"} {
      lappend header "/* $line */"
    } else {
      lappend header "# $line"
    }
  }
  set handle [open $path w]
  puts -nonewline $handle [join [concat $header $body] \n]
  close $handle
}
