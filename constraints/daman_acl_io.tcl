# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The 2048x39 macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
# Flat timing across both levels also sees the partitions' registers, so it names the top's own
# register nearest their mean, the one that sign-off and the hand-off views pick on the top alone.
if {[info exists ::top_reference_pin]} {
  set clk_outside [list -clock clk -reference_pin [get_pins $::top_reference_pin]]
} else {
  set clk_outside [at_mean_arrival clk]
}
set pclk_outside [at_mean_arrival pclk]
set clk_period   [get_property [get_clocks clk] period]
set pclk_period  [get_property [get_clocks pclk] period]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends on a two-flop synchronizer
# (request and response toggles, reset levels) or is a bus held steady until its toggle has
# passed that synchronizer, so one clk period of data path bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the crossing: the synchronizer samples an unrelated edge anyway.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The response half of the crossing, bounded alike.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check on the response half either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# rst_n comes from an asynchronous source and meets only the first flop of its synchronizer;
# one clk period bounds its wire so that both edges settle within one synchronizer cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous level has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# presetn likewise meets only its pclk synchronizer, bounded by one pclk period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# No hold requirement on presetn either.
set_false_path -hold -from [get_ports presetn]

# SCAN PORTS
# Chain 0 holds the pclk flops; every other chain, the partitions' included, is clocked by clk.
set pclk_scan_in  [get_ports {scan_in[0]}]
set pclk_scan_out [get_ports {scan_out[0]}]
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 1} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_out

set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
