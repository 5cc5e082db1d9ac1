# Constraints of both modes

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
# The chip's clock distribution drives the two clock pins with BUFx8, and every
# other input with BUFx2. Every port carries 10 fF.
# A session that writes the block's timing model sets ::without_port_drivers to
# 1, because the model would count the driving cell into every arc.
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [get_ports *]

# Grade
source [file join [file dirname [info script]] grade.tcl]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Input hold
# Inputs are timed for hold as if they changed 20 ps before the edge, not at
# it. The timing views leave the port drivers out, and without them the
# inputs read up to 19.5 ps less hold slack at FF, so the block must hold
# with any driver the chip gives it.
set input_min_delay -20

# Headers
set header_ports [get_ports {hdr_valid hdr_key[*]}]
set_input_delay {*}$core_edge -max 450 $header_ports
set_input_delay {*}$core_edge -min $input_min_delay $header_ports

# Reports
set_input_delay {*}$core_edge -max 400 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min $input_min_delay [get_ports rpt_ready]
set report_ports [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -max 400 $report_ports
set_output_delay {*}$core_edge -min 0 $report_ports

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min $input_min_delay $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan ports
# Chains 14 and 15 shift on ring_clk and chains 0 to 13 on clk, because no chain mixes the two
# domains. Each side of a scan port gets 40% of its chain's clock period.
set ring_chains {14 15}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min $input_min_delay [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_in]
set_input_delay {*}$ring_edge -min $input_min_delay [get_ports $ring_scan_in]
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_scan_out]

# Reset pins
# The reset pins are launched at the edge of their own clock only so that the timer traces them.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# rst_n is asynchronous to clk and feeds the first stage of the core reset synchronizer (in
# shift, every core register through the bypass). Bound it to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, which has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous to ring_clk and feeds the ring reset synchronizer (in shift, every
# ring register). Bound it to one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop the hold check of ring_rst_n, which has no clock to hold against.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# clk and ring_clk are asynchronous. Bound every path from clk to ring_clk (status request,
# status snapshot, core reset) to one core period, well inside the two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound every path from ring_clk to clk (commit request, staging data, ring reset) to one core
# period, so that staging data settles before the three-flop synchronizer raises the commit.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, since no edge of one is related to the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from ring_clk to clk for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
