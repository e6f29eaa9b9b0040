# SLEW AFTER HOLD REPAIR
# At global route the flow repairs slew and capacitance first and timing after, so the hold
# buffers (BUFx2) that timing repair puts in front of a long net drive it unrepaired. In the
# routed partition of run p04b eight of the nine pins over the 320 ps slew limit at SS lay on
# such nets across the compare channel, driven by a hold buffer or by a register's QN over
# 70 to 84 um (worst 473 ps). Design repair runs once more here, after timing repair, with a
# wider margin than the flow's. The routed nets also came out more resistive than global
# route's estimate: the worst (net8786, 70 um across the channel) extracted at 5.3 kOhm and
# 40 fF, so its wire alone nearly reaches the limit whatever drives it, and the slew stood at
# 351 ps even at FF. Nets longer than POST_GRT_MAX_WIRE_LENGTH are therefore buffered too.
#
# Environment: POST_GRT_SLEW_MARGIN and POST_GRT_CAP_MARGIN (percent), POST_GRT_MAX_WIRE_LENGTH
# (um).
estimate_parasitics -global_routing
puts "Post-GRT repair: before"
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin $::env(POST_GRT_SLEW_MARGIN) -cap_margin $::env(POST_GRT_CAP_MARGIN) \
  -max_wire_length $::env(POST_GRT_MAX_WIRE_LENGTH) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
# The new buffers and sizes shorten some hold paths (a trial on the top, run t06: worst hold
# from the flow's 20 ps margin down to +4.4 ps), so timing is repaired again with the flow's
# margins.
puts "Post-GRT repair: timing again"
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_timing.rpt
estimate_parasitics -global_routing
puts "Post-GRT repair: after"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
