p04: partition with repair margins, grid changes and the ECO stage
=================================================================

The build folder was empty at the start of this run, so the partition was
built again from synthesis with the committed flow. Three changes went in
against the misses of p03b (setup -9.5 ps, hold -15.4 ps at 17 macro
write-data pins, two slews 2% over, drop 0.556%):

* repair margins: 25 ps of hold (10 before), 15 ps of setup and 10% of slew;
* M5 core straps at 2.7 um instead of 5.4 um (p04a), for the drop;
* after p04a, M5 back at 5.4 um and M6 straps at 2.7 um instead (p04b).

8 threads, commit f017bca for p04b.

p04a: M5 straps at 2.7 um, stopped at global route
--------------------------------------------------

Global routing needed 20 extra iterations to clear overflow; the first
congestion report held 291 vertical and 7 horizontal overflows, 268 of them
at x = 30 to 50 um, the compare channel where the ways' read data and the
macro clock branches run::

   violation type: Vertical congestion
     srcs: net:net4621 net:net4430 ... net:g_way\[1\].u_way.read_data\[186\] ...

After repair at global route, hold read -151 ps at the macros' write-enable
pins (the macro clock branches detoured), hold repair added about 3,200
buffers (11,793 to 14,976 cells), and the incremental global route after
legalization had not ended after 25 minutes. The run was stopped there.
Cause: the doubled M5 straps and their M2-to-M5 via stacks took M3 and M5
capacity in the channel. M5 went back to 5.4 um.

p04b: M6 straps at 2.7 um, routed and signed off
------------------------------------------------

Global routing read setup +16.6 ps and hold +25 ps after repair (229 hold
buffers). Correction: this record first said that global routing needed no
extra iteration. Its log (5_1_grt.log of the base variant, read again before
the next run overwrote it) shows 14 extra iterations before the final
congestion report; the flow, which stops on overflow left after them, went on. Detailed routing ended with 0
violations in 20 minutes; the whole flow took 38 minutes.

Sign-off (every mode and corner)::

   PASS  slack        36 of 38 items passed (the two failures are the stale pending rows)
   FAIL  electrical   slew/func/SS: 9 pins over; worst place4911/A 0.4729 ns (at most 0.32)
                      slew/func/TT: 4 pins over; slew/func/FF: 3 pins over (shift the same)
   OPEN  ir           drop/VDD: 0.58143 % (at most 0.4), 4.07 mV at macro_clkbuf_g_way_0_u_way_u_macro
                      drop/VSS: 0.51586 % (at most 0.4), 3.61 mV at macro_clkbuf_g_way_3_u_way_u_macro
   PASS  clocks, routing, drc, lvs, equiv, gatesim, crossings, bench, coverage, mutants, power ...
   FAIL  record       the figures of p03b stood in runs/signoff.csv

==========================  ==================  ==================
figure                      p03b (signoff)      p04b (signoff)
==========================  ==================  ==================
setup WNS, func SS          -9.5 ps             +22.0 ps
hold WNS, FF                -15.4 ps (17 ends)  +15.4 ps
slew over 320 ps, SS        2 pins              9 pins (worst 473 ps)
IR drop VDD / VSS           0.556% / 0.524%     0.581% / 0.516%
cell area                   1,465 um2           1,588 um2
placed cells                not read            12,406
wire length                 264,424 um          273,592 um
power                       81.8 mW             81.9 mW
==========================  ==================  ==================

Timing is met at every corner. The slews are at buffers that placement
inserted (place4911, place5365, place4526) whose input nets came out of
detailed routing much longer than global route estimated; the flow's own
extraction reads the same figures (472.9 ps at place4911/A). Denser M6
straps did not lower the drop: the worst point moved from way 2's to way 0's
macro clock buffer in the compare channel, and the cause there is not found
yet. The partition's insertion delay to its rank 5 and rank 9 registers is
169.1 ps at the slow corner (166.3 ps in p03b; the top keeps 166).

p04c to p04e: ECO stage on the routed database
----------------------------------------------

flow/common/eco.tcl (make acl_lookup-eco) extracts the routed database,
repairs slew, setup and hold, legalizes only new and resized cells, and
routes again. Before any repair it read setup +18.05 ps, hold +14.20 ps and
the same nine slew misses; repair_design added 9 buffers on 14 nets.

* p04c, the touched nets' wires destroyed and every guide kept: the
  router's first pass stood at 379,244 violations halfway through; stopped.
* p04d, every signal wire destroyed and the guides kept: routed with 0
  violations, but setup fell to -79.9 ps and the slews were not mended
  (place4911/A 474 ps).
* p04e, the touched nets' wires destroyed and the other nets' guides
  cleared: again 379,411 violations at 30% of the first pass; stopped.

The ECO stage therefore does not yet improve the layout and is kept out of
``make signoff``; the partition is signed off from the flow's base variant
(p04b), and its slews stay in the pending list.

Images: runs/images/acl_lookup_place.png and acl_lookup_route.png (p04b).
