# CLOCK
create_clock -name clk -period 888.89 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES, DRIVERS, LOADS AND PORT BUDGETS
# The flow builds against the first port budgets, which are tighter at every port than the
# rebudget that sign-off uses. Built against the rebudget (run p05c), the placement came out
# with key nets detouring across the compare channel at global route (setup -299.7 ps at
# g_way[2].u_compare.match), where the first budgets' placement (run p04b) met timing.
set ::acl_lookup_budget_file $::env(PROJECT_ROOT)/constraints/acl_lookup_budgets_first.tcl
source $::env(PROJECT_ROOT)/constraints/acl_lookup_io.tcl

# SCAN CONTROLS
# Unlike the sign-off modes, the flow leaves scan_en and scan_mode free and times them
# against clk, so that repair sees the shift paths through the scan muxes as well.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max [expr {$budget_scan_in * $period}] $scan_controls
set_input_delay {*}$outside -min 0 $scan_controls
