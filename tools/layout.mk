# Router settings of the clock tree, routing and final stages

# Hook that keeps the clock trunks on their layers
CLOCK_TRUNK_HOOK = tools/hooks/clock_trunk.tcl

# Detailed routing takes more threads than the other stages
ROUTE_THREADS = 8
ROUTE_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# Setup repair on global routes changes only the cells of failing paths
ROUTE_SETUP_OPTIONS = -few_cells

# Hook that repairs timing on the router's extraction
ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl
