# Sketch engine with eight rows, sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 125000                      # ceiling, twice the 62,500 that eight rows synthesize to

[limits]
ir_drop_pct = 2                     # static drop on each rail

[timing]
max_slew_ns = 0.120                 # data transition limit of the grade

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ring clock, both modes
[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Header input
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Report channel, ready in and data out
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Ring pins
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Clock pins, driven by the chip's clock distribution, which meets the
# same 60 ps clock transition limit at the block's pins
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

# Drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 2.0

# Line rate, 400 Gb/s of 104-byte wire slots at 1.0 GHz (480.77 per 1,000 cycles)
[[goal]]
figure = "bench_headers_per_kcycle"
min = 480.7

# Outline, fixed at RTL freeze: 52% utilization of the first full pass's routed
# area on a 1.5:1 wide rectangle, 323.8 x 216.5 um die (70,124 um2)
[[goal]]
figure = "die_area_um2"
min = 69700
max = 70500

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 0.645
max = 0.69
