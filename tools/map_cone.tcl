# Mapping of a patch cone to spare cells

lassign $argv source out

# Read the spare kinds alone
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set spare_cells {INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set barred [lmap cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name in $spare_cells} continue
    set name
}]
set_dont_use $barred
puts "map_cone: [llength $barred] cells barred, [join $spare_cells {, }] left"

# Build for the fewest cells
read_rtl -top cone [list $source]
set_thread_count 1
synthesize -goal area -effort max
report_cell_usage
write_netlist -flat -noattr $out
puts "map_cone: wrote $out"
