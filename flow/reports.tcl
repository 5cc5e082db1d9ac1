# Stage reports

# Print latency, skew and clock slew limits
proc report_clock_tree_figures {title} {
  foreach scene {ss ff} {
    puts "clock tree $title at $scene"
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
  }
}

# Print setup and hold at each corner, limits and area
proc report_timing_figures {} {
  puts [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene {ss ff} {
    puts [format "%-6s %10.1f %10.1f %10.1f %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  report_checks -path_delay max -scenes ss -group_path_count 1 -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 1 -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
