source $::env(PROJECT_ROOT)/flow/daman_acl/clock_leaves.tcl
source $::env(PROJECT_ROOT)/flow/daman_acl/port_balance.tcl
source $::env(PROJECT_ROOT)/flow/daman_acl/clock_branches.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that every port delay counts from the
# register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(DAMAN_ACL_SDC)
estimate_parasitics -placement

# REPAIR
# Every scan link is a hold path of bare wire, so hold repair needs more buffers than the
# default fifth of the design.
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
