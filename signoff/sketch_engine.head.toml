# Head: the whole flow from synthesis to GDS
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
