# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl

read_db $results_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Swap each plain flop for the scan flop of the same drive and flavor.
# SDFH keeps the QN output of DFFHQN, so no logic is inverted. Until the
# chains are stitched, SI is tied to the flop's own QN: a tie-low net would
# have repair give every SI pin a tie cell of its own, some 8,000 cells.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    if {[regexp {^DFF} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    lappend kept "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm SE] connect $scan_enable

  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"
if {[llength $kept] > 0} {
  error "scan_swap: [llength $kept] flops without a scan twin, first [lindex $kept 0]"
}

# Connect supplies of the new cells
global_connect

# Write the scan netlist
write_db $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
