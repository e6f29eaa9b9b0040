# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at 5.4 um. At 2.7 um (run p04a) the straps and their M2-to-M5 via stacks took M3
# and M5 capacity in the compare channel (x = 30 to 50 um), where the ways' read data and clock
# branches run: global routing needed 20 extra iterations, the macro clock branches detoured,
# and hold at the macro pins read -151 ps.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 straps at 2.7 um: at 5.4 um (run p03b) the drop reached 0.556% against 0.4% in the compare
# channel, whose rails reach the M6 pins through up to 2.7 um of the thin M5 straps; at 2.7 um
# that path is halved, and M6, which is horizontal, was not where p04a congested.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their whole width; M5 straps over each macro
# reach them and meet the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
