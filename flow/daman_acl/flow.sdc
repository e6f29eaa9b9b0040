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
# budgets are 0.55 and 0.50, met only because each ends on one register at the pin. Flat timing
# counts the time outside from the copy's mean register clock arrival (P) to the data's arrival
# at the pin: the launching register's clock (L), less P, plus the path from that register's
# clock pin to the pin (d). So the flow bounds d by the budget less the latest launching
# register's lead over P, for each copy and group, as the built tree clocks them:
#     d <= budget * period - max(L - P),   P = the copy's clk pin arrival + its rank 5 insertion,
# all at SS. The bound is a set_max_delay -ignore_clock_latency at each pin, whose check also
# takes the partition view's setup time at that pin (-9 to -36 ps in run s08's views), so the
# view's setup is added to the bound. In run s08, with the bare budget at each pin, flat timing
# read u_lookup2's configuration inputs at 0.536 of the period (budget 0.50: its launching
# register came 36 ps after the copy's registers and the view's setup gave 21 ps) and
# u_lookup0's reset input at 0.355 (0.35). Sign-off keeps the view's own check, and flat timing
# reads the shares.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source $::env(PROJECT_ROOT)/constraints/acl_lookup_budgets.tcl
  set budget_insertion_file $::env(DAMAN_ACL_PARTITION_INSERTION)
  set budget_rank5 ""
  set stream [open $budget_insertion_file]
  foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
    lassign [split $line \t] corner rank5 rank9
    if {$corner eq "SS" && [string is double -strict $rank5]} {
      set budget_rank5 $rank5
    }
  }
  close $stream
  if {$budget_rank5 eq ""} {
    error "No SS rank 5 insertion in $budget_insertion_file."
  }
  set budget_groups [list \
    key_in $budget_key_in {key_valid key_write key_data[*]} \
    cfg_in $budget_cfg_in {cfg_valid cfg_addr[*] cfg_wdata[*]} \
    reset_in $budget_reset_in {rst_n}]
  foreach copy [lsort [lmap cell [get_cells -filter "ref_name==acl_lookup" *] {get_full_name $cell}]] {
    set reference [expr {[get_property [get_pins $copy/clk] arrival_max_rise] + $budget_rank5}]
    foreach {group budget names} $budget_groups {
      set pins [get_pins [lmap name $names {string cat $copy/ $name}]]
      set lead ""
      foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {[llength $clock_pin] != 1} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set lead [expr {$lead eq "" ? $arrival - $reference : max($lead, $arrival - $reference)}]
      }
      if {$lead eq ""} {
        error "No clocked register launches $copy's $group pins."
      }
      set bound [expr {$budget * $clk_period - $lead}]
      foreach pin $pins {
        set setup ""
        foreach edge [get_timing_edges -from [get_pins $copy/clk] -to $pin] {
          if {![string match "* setup" [get_property $edge full_name]]} continue
          foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            if {[string is double -strict $value]} {
              set setup [expr {$setup eq "" ? $value : max($setup, $value)}]
            }
          }
        }
        if {$setup eq ""} {
          error "The partition view has no setup check at [get_full_name $pin]."
        }
        set_max_delay [expr {$bound + $setup}] -ignore_clock_latency -to $pin
      }
      puts [format "Budget %s %s: launching registers up to %.1f ps after the copy's registers; bound %.1f ps" \
        $copy $group $lead $bound]
    }
  }
}
