# Head: the whole flow from synthesis to GDS, at the 1.2 GHz grade
design = "design.json"

# Modes
# The functional constraints take the core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Core period of the grade
# The limits give the longest period allowed, 1.0 ns. The head is the 1.2 GHz
# grade, so its period is held to 833 ps here.
[[goal]]
figure = "period_ns"
max = 0.8334

[files]
synth = "build/synth/sketch_engine.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Hand-off views, committed in views/head from make handoff
[[rebuilt]]
committed = "views/head/sketch_engine.lef"
built = "build/handoff/sketch_engine.lef"

[[rebuilt]]
committed = "views/head/sketch_engine_*.lib"
built = "build/handoff/sketch_engine_*.lib"

[[rebuilt]]
committed = "views/head/sketch_engine_*.sdc"
built = "build/handoff/sketch_engine_*.sdc"

[[rebuilt]]
committed = "views/head/grade.tcl"
built = "build/handoff/grade.tcl"
