# FIRST PORT BUDGETS
# The plan's first budgets: 0.60 of the period outside at every port group. They are tighter
# at every port than the rebudget (the partition's port budgets), and the partition's flow
# still builds against them (see its SDC); sign-off and the delivered constraint set use the
# rebudget.
set budget_key_in   0.60
set budget_cfg_in   0.60
set budget_reset_in 0.60
set budget_hit_out  0.60
set budget_scan_in  0.60
set budget_scan_out 0.60
