tests/xprop/models/ICGx1_ASAP7_75t_L.v
tests/xprop/models/fakeram7_256x256.v
tests/xprop/models/fakeram_256x64.v
tests/saturation/saturation_tb.sv
