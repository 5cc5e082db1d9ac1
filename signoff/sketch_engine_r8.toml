# Sketch engine with eight rows, sign-off configuration
# The derivative has the head's RTL with SKETCH_ROWS 8, on its own wide
# outline, at the 1.0 GHz grade.
include = ["signoff/sketch_engine_r8.limits.toml"]
name = "sketch_engine_r8"
design = "design_r8.json"
patience = 3

# Modes
# The functional constraints take the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/r8/synth/sketch_engine.v"
def = "build/r8/flow/6_final.def"
gds = "build/r8/flow/6_final.gds"

# Memories
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Port budgets in scan shift, the same as in service
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan ports, 40% of their chain's clock period on each side
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset pin, synchronized on clk in assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "ring reset pin, synchronized on ring_clk in assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[2]", "u_ring_reset.stage[1]", "u_config_sync.u_core_reset_ring.stage[1]", "u_config_sync.u_ring_reset_core.stage[2]"]
reason = "each domain's synchronized reset, synchronized again into the other domain to hold its side of the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request", "u_config_sync.commit_acknowledge", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "four-phase request and acknowledge of the commit and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging_*"]
to = ["u_config_sync.control", "u_config_sync.epoch_length", "u_config_sync.threshold", "u_config_sync.mix_key0", "u_config_sync.mix_key1", "u_config_sync.hash_mask", "u_config_sync.keys_differ"]
reason = "staging registers are refused writes while a commit is pending, and the core loads them only in the cycle that its synchronized commit request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_data"]
to = ["u_ring_node.mirror"]
reason = "the core holds its status snapshot while the status request is up, and the ring loads the mirror only when the synchronized request rises"

# Hand-off views, committed in views/r8 from make handoff-r8
[[rebuilt]]
committed = "views/r8/sketch_engine.lef"
built = "build/r8/handoff/sketch_engine.lef"

[[rebuilt]]
committed = "views/r8/sketch_engine_*.lib"
built = "build/r8/handoff/sketch_engine_*.lib"

[[rebuilt]]
committed = "views/r8/sketch_engine_*.sdc"
built = "build/r8/handoff/sketch_engine_*.sdc"

[[rebuilt]]
committed = "views/r8/grade.tcl"
built = "build/r8/handoff/grade.tcl"
