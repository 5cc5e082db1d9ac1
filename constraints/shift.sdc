# Scan shift mode

set_units -time ps -capacitance fF

# Clocks
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Mode
# Hold scan_en high: every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that the tester drives both resets straight past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]
