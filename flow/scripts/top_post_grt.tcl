# SLEW AFTER HOLD REPAIR
# The global route's own repair fixes slew first and inserts hold buffers after it, so a hold buffer
# that drives a long wire leaves slew over the limit at the input behind it: 542.9 ps against 320 at
# the slow corner on the top's build of commit b24d634, which the post-route repair then had to mend
# by routing every net again (runs/top-build-frozen-outline.rst). Here design repair runs again on the
# global route's parasitics, hold is repaired again where the new buffers took delay away, and the
# guides are written anew for detailed routing.
proc post_grt_state {label} {
  estimate_parasitics -global_routing
  set slews [sta::max_slew_violation_count]
  puts [format "POST GRT %s: setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slews]
  return $slews
}

proc post_grt_legalize {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

if {[post_grt_state "before"] > 0} {
  repair_design_helper
  post_grt_legalize congestion_post_grt_slew.rpt
  post_grt_state "after design repair"
  if {[sta::worst_slack_cmd min] * 1e12 < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(FBD_MAX_BUFFER_PERCENT)
    post_grt_legalize congestion_post_grt_hold.rpt
    if {[post_grt_state "after hold repair"] > 0} {
      repair_design_helper
      post_grt_legalize congestion_post_grt_slew2.rpt
      post_grt_state "after second design repair"
    }
  }
  check_placement -verbose
  write_guides $::env(RESULTS_DIR)/route.guide
}
