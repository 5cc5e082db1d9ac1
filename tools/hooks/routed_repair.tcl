# Repair on the router's extraction

# The route stage sets extraction_rules and setup_options, and times both modes.
# The repair extracts, repairs setup, hold and limits, routes the changes and
# extracts again, and takes back a round that loses slack. -recover gives slack
# over 1% of the period back for area where that keeps every scene met.
set hold_margin_routed [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 2}]
repair_routed_timing -recover -extract_args [list -ext_model_file $::extraction_rules] \
  -repair_args $::setup_options -hold_margin $hold_margin_routed
