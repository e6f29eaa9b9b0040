# FUNCTIONAL CONSTRAINTS
source $::env(PROJECT_ROOT)/constraints/daman_acl_func.sdc

# SCAN CONTROLS
# Unlike the sign-off modes, the flow leaves scan_en and scan_mode free, so that hold repair
# sees the shift paths through the scan muxes as well.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $scan_controls
set_input_delay {*}$clk_outside -min 0 $scan_controls
# The scan controls change only between shift and capture, with the clock at the 10 ns shift
# period, and the sign-off modes hold them constant. Here they need hold and electrical repair
# alone, not a setup check at the functional period.
set_false_path -setup -from $scan_controls

# HEADER INPUT HOLD
# The routed top of run t04a lost about 30 ps of hold at the header registers behind in_valid and
# in_hdr against global route, so the flow repairs them as if the header arrived 30 ps earlier
# than the specification's minimum. Sign-off keeps the specification's 0.
set_input_delay {*}$clk_outside -min -30 $header_inputs

# HIT CROSSING HOLD
# The flow repairs the hit crossing as if its hold check were 30 ps tighter than the
# specification's; sign-off and flat timing keep the 8 ps. The margin was set while flat timing
# kept only one half of each net through a partition pin and read this crossing up to 30 ps
# early (runs c01 to c03). With both halves joined (run c04), flat timing at FF reads this
# crossing 5 ps tighter than sign-off on the partition's views. The margin is kept: in run
# t14's flat timing with each copy's SPEF, the crossing's hold slack at FF is +36.0 to +37.2 ps
# with the specification's 8 ps, and its setup slack at SS +348 ps or more: the buffers that
# the margin calls for cost the crossing no setup, and they keep its hold well clear of the few
# ps by which flat timing and sign-off's views differ.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set hit_capture [get_fanout -from [get_pins {u_lookup*/hit_*}] -endpoints_only -only_cells]
  set hit_capture_clocks [get_pins -of_objects $hit_capture -filter "is_clock"]
  if {[llength $hit_capture_clocks] == 0} {
    error "No register takes the partitions' hit outputs."
  }
  set_clock_uncertainty -hold [expr {8 + 30}] $hit_capture_clocks
}

# PARTITION INPUT BUDGETS
# The top must leave each partition input its budget: flat timing of run c05 found the top
# spending up to 0.612 of the period outside at key, configuration and reset inputs whose
# budgets are 0.55 and 0.50, met only because each ends on one register at the pin. The flow
# bounds the top's side of those crossings by the budget, counted from the launching register's
# clock, since the branch targets clock each copy's registers with the top's key registers.
# The check keeps the partition view's setup time at the pin, which is a few tens of ps either
# way. Sign-off keeps the view's own check, and flat timing reads the shares.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source $::env(PROJECT_ROOT)/constraints/acl_lookup_budgets.tcl
  set budget_groups [list \
    $budget_key_in {key_valid key_write key_data[*]} \
    $budget_cfg_in {cfg_valid cfg_addr[*] cfg_wdata[*]} \
    $budget_reset_in {rst_n}]
  foreach {budget names} $budget_groups {
    set pins [get_pins [lmap name $names {string cat u_lookup*/ $name}]]
    set_max_delay [expr {$budget * $clk_period}] -ignore_clock_latency -to $pins
  }
}
