# Long-life grade

# Setup derates
# Late cell delays carry 5% for on-chip variation and, on top of it, 6% for end-of-life aging,
# so the two multiply (1.05 x 1.06).
set_timing_derate -late 1.113 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# Hold derates on the clock network
# Hold adds 4% each way on clock cells. Early that gives 0.91, and late the aged 1.113 of setup
# already covers 1.09, because one set of derates serves every corner.
set_timing_derate -clock -early 0.91 -cell_delay
set_timing_derate -clock -late 1.113 -cell_delay

# SRAM derates
# The SRAM macros have typical views only, so their cell delays take 10% each way instead of
# the cells' 5%, with the same 6% of aging on top of it late (1.10 x 1.06).
set_timing_derate -late 1.166 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]

# Transition limits
# The clock limit names the clocks, so this file is sourced after they are created.
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Clock trunk layers
# Clock tree synthesis routes every clock net from the root to the leaf drivers on these layers.
set ::clock_trunk_layers M6-M7
