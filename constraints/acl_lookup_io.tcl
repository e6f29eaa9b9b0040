# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The 64x256 macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The rebudget, unless the including SDC names another budget file in ::acl_lookup_budget_file
# (the partition's flow, which builds against the first budgets).
if {[info exists ::acl_lookup_budget_file]} {
  source $::acl_lookup_budget_file
} else {
  source [file join [file dirname [file normalize [info script]]] acl_lookup_budgets.tcl]
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]

set key_inputs [get_ports {key_valid key_write key_data[*]}]
set_input_delay {*}$outside -max [expr {$budget_key_in * $period}] $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs

set cfg_inputs [get_ports {cfg_valid cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {$budget_cfg_in * $period}] $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs

set_input_delay {*}$outside -max [expr {$budget_reset_in * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set hit_outputs [get_ports {hit_found hit_prio[*] hit_action[*]}]
set_output_delay {*}$outside -max [expr {$budget_hit_out * $period}] $hit_outputs
set_output_delay {*}$outside -min 0 $hit_outputs

set_input_delay {*}$outside -max [expr {$budget_scan_in * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$budget_scan_out * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
