tests/xprop/models/fakeram7_256x256.v
tests/xprop/models/fakeram_256x64.v
tests/saturation/saturation_tb.sv
