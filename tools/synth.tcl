# Synthesis of the sketch engine

# Read the options
# The file list holds one RTL file a line, in the order of the design description.
# -defines takes NAME=VALUE words for the RTL, such as the row count of a derivative.
# -hierarchy kept keeps every module, for a count of the cells by unit.
set options [dict create -top sketch_engine -sdc constraints/func.sdc -stages "" -threads 8 -defines "" \
    -hierarchy flat]
foreach {name value} $argv {
    if {$name ni {-files -out -top -sdc -stages -threads -defines -hierarchy}} {
        error "synth.tcl: unknown option $name"
    }
    dict set options $name $value
}
foreach name {-files -out} {
    if {![dict exists $options $name]} { error "synth.tcl: $name is required" }
}
set hierarchy [dict get $options -hierarchy]
if {$hierarchy ni {flat kept}} {
    error "synth.tcl: -hierarchy takes flat or kept, not $hierarchy"
}
set out [dict get $options -out]
set report_dir [file dirname $out]

# Read the slow corner
# Flops and clock gates come from LVT alone, so that every register has an LVT scan twin.
# Logic may take LVT, RVT or SLVT. The macros' views are in ns and pF, so they come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
lappend libraries $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib
puts "synth: reading [llength $libraries] libraries"
read_liberty $libraries
set record [open $report_dir/liberty.txt w]
puts $record [join $libraries \n]
close $record
read_lef [list $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
    $env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef]

# Bar cells
# DFFHQx4 and the set/reset flop have no scan twin, and the flow inserts the scan flops itself.
# The weak x1p and xp cells are barred as in the platform's own flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Read the RTL
set files {}
set list [open [dict get $options -files]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list
puts "synth: reading [llength $files] RTL files"
set defines {}
foreach define [dict get $options -defines] {
    puts "synth: defining $define"
    lappend defines -define $define
}

# Keep the modules for a count by unit
# The logic is still optimized across the borders and only then grouped into the modules,
# so that the cells are those of the flat build.
if {$hierarchy eq "kept"} {
    puts "synth: keeping every module"
    set_keep_hierarchy -all -across
}
read_rtl -top [dict get $options -top] {*}$defines $files

# Keep registers for the equivalence and RTL checks
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# sign-off comparison pairs every register of the RTL with a flop of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [dict get $options -threads]

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Time the port budgets from the registers' edge
# The constraints count each port budget from the mean clock arrival at the registers, which
# the layout's timing takes from the built tree. Before the tree that reference is the clock's
# own edge, and the estimate of the tree would then start every input that much earlier. A
# network latency of zero ends that estimate, so that the inputs arrive at their budgets.
set_clock_latency 0 [get_clocks {clk ring_clk}]

# Time the reset pins as synchronous inputs
# Each reset pin reaches the registers through a test_mode bypass mux. Left asynchronous, the pin
# gets a glitch-free mux whose consensus gate keeps it a live path to every register with test_mode
# held low, which the crossing check reports. The select is static, so a plain mux is enough.
unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]

# Build
puts "synth: building"
if {[dict get $options -stages] ne ""} {
    synthesize -stages [dict get $options -stages]
} else {
    synthesize
}

# Check the SLVT share
# The leakage budget allows SLVT on at most 28% of the instances, macros included.
set kinds [lmap cell [get_cells *] { get_property $cell ref_name }]
set slvt [llength [lsearch -all $kinds *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / [llength $kinds]}]
puts [format "synth: %d of %d instances are SLVT (%.1f%%)" $slvt [llength $kinds] $share]
if {$share > 28.0} {
    error "synth: the SLVT share of [format %.1f $share]% is over 28%"
}

# Reports
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
write_netlist $out
puts "synth: wrote $out"

# Count cells by instance
# A cell of a kept module is named by the path of its instance, up to the last slash.
# The top's own cells have no slash and are written under the path /. The macros are
# counted apart, because all_registers lists them too.
if {$hierarchy eq "kept"} {
    set register_names [dict create]
    foreach cell [all_registers -cells] {
        dict set register_names [get_full_name $cell] 1
    }
    set counts [dict create]
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set path [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$path eq ""} { set path / }
        if {![dict exists $counts $path]} { dict set counts $path {0 0 0 0.0 0.0} }
        lassign [dict get $counts $path] cells registers macros area macro_area
        incr cells
        set cell_area [get_property $cell area]
        if {[get_property $cell is_macro]} {
            incr macros
            set macro_area [expr {$macro_area + $cell_area}]
        } elseif {[dict exists $register_names $name]} {
            incr registers
        }
        set area [expr {$area + $cell_area}]
        dict set counts $path [list $cells $registers $macros $area $macro_area]
    }
    set table [open $report_dir/instance_cells.tsv w]
    puts $table "instance\tcells\tregisters\tmacros\tarea\tmacro_area"
    foreach path [lsort [dict keys $counts]] {
        lassign [dict get $counts $path] cells registers macros area macro_area
        puts $table [format "%s\t%d\t%d\t%d\t%.3f\t%.3f" $path $cells $registers $macros $area $macro_area]
    }
    close $table
    puts "synth: counted [llength [get_cells *]] cells in [dict size $counts] instances"
}
