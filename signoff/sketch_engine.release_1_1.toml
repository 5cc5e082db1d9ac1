# Release 1.1: the metal-only change of the release 1.0 layout, at 1.0 GHz
design = "design_1_1.json"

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
synth = "build/release_1_1/synth/sketch_engine.v"
def = "build/release_1_1/flow/6_final.def"
gds = "build/release_1_1/flow/6_final.gds"

# Base layers of release 1.0
[frozen]
start = "build/release_1_1/base/build/flow/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.1 changes only wires, vias and the connections of spare cells of the release 1.0 layout, which is rebuilt from its own commit"

# Crossing of the new snapshot bit
# Bit 325 of the status snapshot and of the mirror are spare flops, named in
# flow/eco_changes_1_1.txt.
[[crossing]]
scheme = "qualified"
from = ["spare_c6_r01_flop_0"]
to = ["spare_c6_r02_flop_0"]
reason = "bit 325 of the status snapshot (HEADER_SPACING) is held with the rest of the snapshot while the status request is up, and the mirror's bit 325 loads only when the synchronized request rises"

# Hand-off views, committed in views/release_1_1 from make handoff
[[rebuilt]]
committed = "views/release_1_1/sketch_engine.lef"
built = "build/release_1_1/handoff/sketch_engine.lef"

[[rebuilt]]
committed = "views/release_1_1/sketch_engine_*.lib"
built = "build/release_1_1/handoff/sketch_engine_*.lib"

[[rebuilt]]
committed = "views/release_1_1/sketch_engine_*.sdc"
built = "build/release_1_1/handoff/sketch_engine_*.sdc"

[[rebuilt]]
committed = "views/release_1_1/grade.tcl"
built = "build/release_1_1/handoff/grade.tcl"
