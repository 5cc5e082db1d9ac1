# Scan ports as sign-off timed them

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/views.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set signoff_dir $::env(CHECK_SIGNOFF)
set table_path $::env(CHECK_TABLE)
set tag "signoff_ports: $mode $corner"

# Read the layout as sign-off timed it
# Run with openroad -exit, sign-off's own timer: the router's timer counts
# output budgets from a reference register otherwise, and read 56 ps less
# hold slack than sign-off at scan_out[2] at SS. Sign-off writes the
# constraints as its timer held them, in ns, with the drivers and loads of
# the ports and the register that its port budgets count from.
suppress_message STA 1212
read_final_layout $::env(VIEW_DEF)
read_corner_libraries $corner
set_cmd_units -time ns -capacitance fF
read_sdc $signoff_dir/timing/$mode/$corner/effective.sdc
set_cmd_units -time ps -capacitance fF
read_spef $signoff_dir/parasitics/$corner.spef
puts [format "$tag: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set table {}

# Measure the clock pins
# The driver's delay and the wire after the pin come as one arc, which
# sign-off's report books to the driver, so a clock pin's arrival is read at
# its first cells. The slew at the pin is the one that a chip's timer reads
# the model's tables at.
foreach clock [all_clocks] {
  set port [get_ports [get_full_name [get_property $clock sources]]]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set values {}
  foreach side {min max} {
    lappend values [tcl::mathfunc::$side {*}[lmap pin $pins {get_property $pin arrival_${side}_rise}]]
  }
  foreach property {slew_min_rise slew_max_rise} {
    lappend values [get_property $port $property]
  }
  lappend table [list clock [get_name $clock] [get_full_name $port] {*}$values]
}

# Measure the reference registers
# The port budgets count from these registers, early for hold and late for
# setup, in sign-off's timer. Sign-off names them in its figures.
set handle [open $signoff_dir/timing/$mode/$corner/sta.tsv]
set text [read $handle]
close $handle
foreach line [split $text \n] {
  lassign [split $line \t] kind clock name
  if {$kind eq "reference"} {
    set pin [get_pins $name]
    lappend table [list reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# Measure the scan inputs
# The timer books the driver and the wire after the pin to one arc, so the
# data arrive where they meet the first cells. The model's setup tables count
# that wire once more, which is on the safe side.
foreach port [lsort [lmap object [get_ports scan_in*] {get_full_name $object}]] {
  foreach side {min max} {
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] 0]
      if {$end eq ""} {
        error "$tag: $port has no $side path from a $edge edge"
      }
      set points [get_property $end points]
      set slew [get_property [get_property [lindex $points 0] pin] slew_${side}_$edge]
      lappend table [list input $port $edge $side [get_name [get_property $end endpoint_clock]] \
                       [get_property [lindex $points 1] arrival] $slew]
    }
  }
}

set handle [open $table_path w]
puts $handle "# mode $mode, corner $corner, sign-off's extraction and constraints, ps"
foreach row $table {
  puts $handle [join $row \t]
}
close $handle
puts "$tag: [llength $table] rows in $table_path"
