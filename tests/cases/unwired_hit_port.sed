# A bad partition SPEF for flat timing: one hit output port loses its net.
/^\*P hit_action\[5\] O$/d
