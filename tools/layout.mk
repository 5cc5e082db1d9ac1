# Router settings of the clock tree, routing and final stages

# Hook that keeps the clock trunks on their layers
CLOCK_TRUNK_HOOK = tools/hooks/clock_trunk.tcl

# Detailed routing takes more threads than the other stages
ROUTE_THREADS = 8
ROUTE_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(ROUTE_THREADS)
