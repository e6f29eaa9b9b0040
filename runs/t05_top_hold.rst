t05: the top with header hold margin, on the routed partition's views
======================================================================

From t04a, two changes at the top (commit 43d443b): repair leaves 20 ps of
hold (15 before), and the flow's SDC asks 30 ps more hold at in_valid and
in_hdr (set_input_delay -min -30 in flow/daman_acl/flow.sdc only; sign-off
keeps the specification's 0); slew repair leaves 25%. The top was placed
again from synthesis on the routed partition's views (build/flow/acl_lookup
/abstract from p04b), so this run is the committed flow end to end. 8
threads, in a flow variant of its own, then copied to the base variant that
sign-off reads.

t05a, hold margin 40 ps everywhere (a first try of this run): the tree's
repair stopped with RSZ-0060 after 10,196 hold buffers, since every scan link
is a bare-wire hold path. The margin went to 20 ps, with the 30 ps at the
header inputs only.

t05b, tool lines::

   [INFO RSZ-0032] Inserted 6739 hold buffers.            (tree stage; 1,894 in t04a)
   worst slack max 14.80  worst slack min 4.05            (after the tree, estimates)
   [INFO DRT-0199]   Number of violations = 391.
   [INFO DRT-0199]   Number of violations = 113.
   [INFO DRT-0199]   Number of violations = 0.
   finish__timing__setup__ws 26.18, finish__timing__hold__ws -5.35 (flow's extraction)

Sign-off, every check but drc (which runs on its own)::

   OPEN  slack        hold/func/FF: -0.014184 ns, u_lookup0/hit_action[8] to u_merge.action[8]$_DFFE_PP_/D;
                      7 of 7740 endpoints miss, by 0.04292 ns in all (shift the same)
   OPEN  electrical   slew/func/SS: 1 pins over; worst header_rank[152]$_DFFE_PP_/D 0.338 ns
   OPEN  clocks       slew/func/TT: 79.839 ps (at most 60), u_range.match_rank2[6]$_DFFE_PP_/CLK; 8 of 3464 pins over
   OPEN  levels       the partition's own run is SIGNOFF OPEN (p04b)
   OPEN  record       runs/signoff.csv had no row for daman_acl; a second run with --record
                      (every check but drc, 24 passed) wrote its 16 figures
   PASS  setup at every corner, structure, crossings, ir, power, lvs, routing, grid, macros,
         equiv, gatesim, rtl, sdc, constrained, exceptions, bench, coverage, mutants
   (the other FAIL lines were pending rows written before the top was routed, now removed)

==========================  ==================  ==================
figure                      t04a (signoff)      t05b (signoff)
==========================  ==================  ==================
setup WNS, SS               +27.1 ps            +23.6 ps
hold WNS, FF                -20.2 ps (19 ends)  -14.2 ps (7 ends)
data slews over 320 ps      31 pins (SS)        1 pin (SS)
clock slews over 60 ps      13 pins (TT)        8 pins (TT)
router violations           0                   0
IR drop (1.6% limit)        0.871%              0.659%
power                       354.4 mW            354.9 mW
placed cells (top)          20,424              21,812
cell area (std cells)       2,845 um2           2,959 um2
utilization                 67.7%               67.8%
wire length                 332,979 um          322,595 um
clock latency / skew        486 / 87 ps         502 / 59 ps
==========================  ==================  ==================

The header hold misses are gone. What is left of hold is the partitions'
hit outputs into the spine's merge registers at FF, which the flow's own
extraction read at -5.35 ps and sign-off at -14.2 ps. Flat timing (run c01)
reads -42.5 ps and shows the cause: the top's tree places each partition's
clock pin early by the partition's slow-corner insertion delay, which is
too much at the fast corner, so the partitions' hit registers run up to
56 ps ahead of the spine's.

DRC: ``signoff run --only drc -j 11`` on t05b's GDS, in its own folder::

   FAIL  drc          3 of 4 items passed, 1562 s   (the failure: the pending row written before routing)
         note: the deck ran on 442 of the die's 2208 windows; --seed draws others
         note: 403004 markers lie in 18 rules that stock blocks break too, and are not judged

No marker beyond the stock rules; the row is removed from the pending list.
t04a's DRC run had been stopped after 150 windows.

Images: runs/images/daman_acl_place.png and daman_acl_route.png.
