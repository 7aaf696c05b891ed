# ============================================================================
# post_grt.tcl : full global route after the repairs
# ============================================================================

# The repairs after global routing reroute their nets incrementally, which
# left single gcell edges over capacity. A full route clears them, and the
# antenna repair and the guides then follow the new routes.
# Sign-off times the slow corner with 12% more capacitance than the repairs
# estimate (run corr-1). The few drivers within 15% of their capacitance
# limit are repaired once more on the global routes; a margin in the stage's
# own repair moved enough nets to take the routed clock skew over target.
estimate_parasitics -global_routing
repair_design -cap_margin 15

puts "post_grt: full route"
global_route -congestion_iterations 100
repair_antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
