# Design repair after the last global-route repair
# The flow checks slew and capacitance before its timing repair at global
# route, and not after it. In route 8 of the slice the hold buffers that
# repair inserted moved cells and rerouted nets, and a reading of the saved
# database found 55 pins over the slew limit, the worst at 564.7 ps on a
# grant register driving four loads in the crossbar band. The design is
# therefore repaired once more on the final global routes, and the nets
# that it changes are routed again. Read on those routes, the flow's own
# figures were about 35 ps optimistic in setup (+31.0 against -3.3 ps) and
# 16 ps in hold, so timing is repaired in the same pass.

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
