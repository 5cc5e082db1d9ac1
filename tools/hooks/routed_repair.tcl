# Repair on the router's extraction

# The route stage sets extraction_rules and setup_options, and times both modes.
# The repair extracts, repairs setup, hold and limits, routes the changes and
# extracts again, and takes back a round that loses slack. -recover gives slack
# over 1% of the period above the setup margin back for area where that keeps
# every scene met.
#
# Setup margin
# Sign-off takes the port budgets from the mean clock arrival on its own
# extraction, and reads long wires a little slower than the router does. On the
# head's layout of run 50 a scan input's path read 17 ps less slack at sign-off
# than here (10 ps from the reference register, 9 ps from the wires), so the
# repair aims at 20 ps, and gives no slack back below that.
set hold_margin_routed [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 2}]
set setup_margin_routed [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 20}]
repair_routed_timing -recover -extract_args [list -ext_model_file $::extraction_rules] \
  -repair_args $::setup_options -hold_margin $hold_margin_routed -setup_margin $setup_margin_routed
