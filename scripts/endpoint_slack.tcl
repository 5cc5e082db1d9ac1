# Setup slack of every failing endpoint

# Run with openroad or the layout tool on a stage's database
# (ENDPOINT_DB, an .odb of the layout tool or a DEF), writing one line an
# endpoint to ENDPOINT_TABLE: slack in ps, startpoint, endpoint. Wires are
# estimated from placement, or from global routes where the database has them.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/libraries.tcl

set db_file $::env(ENDPOINT_DB)
set table_file $::env(ENDPOINT_TABLE)
set limit [expr {[info exists ::env(ENDPOINT_LIMIT)] ? $::env(ENDPOINT_LIMIT) : 0.0}]

# Read the layout
if {[file extension $db_file] eq ".def"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
if {[info exists ::env(ENDPOINT_SPEF)]} {
  read_spef $::env(ENDPOINT_SPEF)
}

# Read constraints and the grade
if {[info exists ::env(ENDPOINT_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source constraints/grade.tcl
source $platform_dir/setRC.tcl
if {[info exists ::env(ENDPOINT_CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}
if {![info exists ::env(ENDPOINT_SPEF)]} {
  estimate_parasitics -placement
}

# List the endpoints under the limit
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set table [open $table_file w]
foreach path $paths {
  puts $table [format "%.1f\t%s\t%s" [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
puts [format "endpoint_slack: %d endpoints under %.1f ps, worst %.1f ps, in %s" [llength $paths] $limit \
  [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}] $table_file]
