# CLOCK LAYERS
# Clock nets route on M4 to M6, where the tree's estimate put them; on M2 and M3 the long
# macro branches would carry twice the resistance.
set_routing_layers -signal M2-M6 -clock M4-M6

# SUPPLY
source [file join [file dirname [info script]] rail_ladders.tcl]
