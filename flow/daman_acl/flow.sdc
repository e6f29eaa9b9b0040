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
