# PORT BUDGETS
# Share of the clock period spent outside the partition at each port group, counted from the
# partition's mean register clock arrival. One set serves all four copies.
#
# The first budgets came from the plan: 0.60 at every group. They were replaced once, from flat
# timing with extracted parasitics of both levels at SS (run c02, on the routed partition of
# p04b and top of t05b): the largest share that any of the four copies spends outside, with
# 0.05 of the period added and rounded up to the next 0.05. The margin covers the later top
# tree's trims, which move each copy's registers up to 40 ps later and so lengthen the time
# outside its outputs. The partition's flow builds against the first budgets, which are tighter
# at every port (acl_lookup_budgets_first.tcl); sign-off and this constraint set use these.
#
#   group     first  measured, u_lookup0 to u_lookup3      rebudget
#   key_in    0.60   0.470  0.435  0.410  0.460              0.55
#   cfg_in    0.60   0.435  0.347  0.252  0.244              0.50
#   reset_in  0.60   0.210  0.206  0.208  0.199              0.30
#   hit_out   0.60   0.167  0.205  0.144  0.170              0.30
#   scan_in   0.60   no functional crossing; kept            0.60
#   scan_out  0.60   no functional crossing; kept            0.60
set budget_key_in   0.55
set budget_cfg_in   0.50
set budget_reset_in 0.30
set budget_hit_out  0.30
set budget_scan_in  0.60
set budget_scan_out 0.60
