# Sketch engine sign-off configuration
include = "signoff/sketch_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/sketch_engine.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
