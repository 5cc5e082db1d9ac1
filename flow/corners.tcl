# Timing corners of the layout stages

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set design_name [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "sketch_engine"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
file mkdir $results_dir
set_thread_count $num_cores

# Read the slow and fast views
# Setup is judged at ss and hold at both corners. The SRAMs have a typical
# view only, which serves both.
set corner_names {ss SS ff FF}
define_corners {*}[dict keys $corner_names]
dict for {corner tag} $corner_names {
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$memory.lib
  }
}
