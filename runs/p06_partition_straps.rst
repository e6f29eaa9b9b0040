p06: a third M5 strap pair in the compare channel (stopped)
===========================================================

The partition's IR drop (0.581% on VDD, 0.516% on VSS against 0.4%, run
p05) sits at the macro clock buffers. The drop map of p05 shows that the
channel's rows are otherwise quiet (the 90th percentile of every 1 um column
in the channel lies under 0.15 mV); only the buffers, 20 to 50 uW each, stand
out, with their neighbours:

==================================  ===========  =========================
instance                            power (uW)   drop, VDD (mV)
==================================  ===========  =========================
macro_clkbuf_g_way_0 (BUFx12f)      23.3         4.07 (0.581%)
macro_clkbuf_g_way_1                22.1         3.85
macro_clkbuf_trunk_0 (BUFx16f)      47.4         2.95
macro_clkbuf_g_way_5                22.2         2.84
==================================  ===========  =========================

The pin buffers stand at the row ends, 3.7 um along the thin M1 and M2
rails from the nearest of the channel's two M5 strap pairs.

p06 moved the core grid's M5 straps (offset 0.3 to 2.93 um, pitch 5.4 um
kept) so that three pairs fall in the channel's rows, the outer two 0.9 um
from their ends. Everything else was p04b's flow.

Global routing needed 21 extra iterations to clear overflow (p04b: 14). Its
repair then started at -215.3 ps of setup (g_way[5].u_compare.match) and
stopped at -76.2 ps, and hold started at -143.9 ps on 2,131 endpoints, the
worst at way 5's macro pins (ce_in, addr_in): the macro clock branch, which
routes on M4 to M6, detoured around the extra M5 straps as in p04a. The run
was stopped during hold repair.

Analysis on p04b's routed database
----------------------------------

Before the next run, M3 ladders were added by script to a copy of p04b's
routed database, for the drop analysis only (the signal wires were not
checked against them): one 0.054 um pair in each halo beside the channel's
row ends, each rail carried out on M2 with one V2 cut. The sign-off's drop
analysis, rerun on that copy with its own inputs, read:

=======  ==============  ================
rail     p04b            with ladders
=======  ==============  ================
VDD      4.07 mV         2.84 mV (trunk_0)
VSS      3.61 mV         2.53 mV
=======  ==============  ================

Every pin buffer fell under the limit of 2.8 mV; the trunk buffer in the
middle of the channel stayed 0.04 mV over. Run p07 builds the ladders in the
flow and adds a short pair over each trunk buffer.
