# PORT BUDGETS
# Share of the clock period spent outside the partition at each port group, counted from the
# partition's mean register clock arrival. One set serves all four copies.
#
# The first budgets came from the plan: 0.60 at every group. They were replaced from flat
# timing with extracted parasitics of both levels at SS: the largest share that any of the four
# copies spends outside, with 0.05 of the period added and rounded up to the next 0.05. The
# margin covers the later top tree's trims, which move each copy's registers up to 40 ps later
# and so lengthen the time outside its outputs. The first rebudget (run c02) read the nets
# through the partition pins with only one of their two halves of wire, so reset and hit were
# set again from the joined nets (run c04, on the partition of p04b and the top of t06b). The
# partition's flow builds against the first budgets, which are tighter at every port
# (acl_lookup_budgets_first.tcl); sign-off and this constraint set use these.
#
#   group     first  measured, u_lookup0 to u_lookup3 (c04)  budget
#   key_in    0.60   0.396  0.385  0.385  0.468                 0.55
#   cfg_in    0.60   0.345  0.325  0.394  0.413                 0.50
#   reset_in  0.60   0.261  0.281  0.284  0.282                 0.35
#   hit_out   0.60   0.267  0.270  0.240  0.243                 0.35
#   scan_in   0.60   no functional crossing; kept               0.60
#   scan_out  0.60   no functional crossing; kept               0.60
set budget_key_in   0.55
set budget_cfg_in   0.50
set budget_reset_in 0.35
set budget_hit_out  0.35
set budget_scan_in  0.60
set budget_scan_out 0.60
