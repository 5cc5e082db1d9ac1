# Libraries of the layout stages

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set design_name [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "sketch_engine"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
file mkdir $results_dir
set_thread_count $num_cores

# List technology, cell and memory views
set vt_flavors {L R SL}
set memory_masters {fakeram7_256x256 fakeram_256x64}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
  lappend lef_files $platform_dir/lef/$memory.lef
}

# Read slow-corner timing views
set vt_names {L LVT R RVT SL SLVT}
foreach vt $vt_flavors {
  set name [dict get $vt_names $vt]
  foreach file [list AO_${name}_SS_nldm_211120.lib.gz INVBUF_${name}_SS_nldm_220122.lib.gz \
                  OA_${name}_SS_nldm_211120.lib.gz SIMPLE_${name}_SS_nldm_211120.lib.gz \
                  SEQ_${name}_SS_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach memory $memory_masters {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
