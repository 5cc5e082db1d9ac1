# Functional mode

set_units -time ps -capacitance fF

# Clocks
# The core period belongs to the variant being built (CORE_PERIOD_PS): 833 ps
# for the 1.2 GHz grade of the head, 1000 ps for release 1.1.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "func.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Mode
# Hold scan_en low: scan shift and the clock gates' test enable are off in service.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that both reset pins pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]
