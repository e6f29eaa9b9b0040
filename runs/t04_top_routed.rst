t04: the top routed to GDS and its first sign-off run
=====================================================

The top was built again from synthesis with the flow of t02 (commit
f017bca), on 6 threads. The routed partition's abstract was not written yet
when the top started, so synthesis, placement, the tree and routing took the
partition's views from its clock-tree database (``make daman_acl-abstract``,
one session a corner). The LEF of that abstract and the LEF of the routed
partition (p04b) are identical, so the layout holds; the sign-off run read
the routed partition's views (build/flow/acl_lookup/abstract, from p04b and
its SPEF) and its GDS.

t04a: flow to GDS
-----------------

Tool lines::

   make daman_acl-orfs ORFS_TARGETS=finish FLOW_THREADS=6 PARTITION_ABSTRACT=<clock-tree abstract>
   [INFO DRT-0199]   Number of violations = 4277.     (first pass, 14 minutes)
   [INFO DRT-0199]   Number of violations = 442.
   [INFO DRT-0199]   Number of violations = 271.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:13:29, elapsed time = 00:34:47, peak = 25590.64 (MB)

The first pass's violations were mostly M2 end-of-line keep-out (1,176),
M2 and M3 shorts and spacing in the spine; all were mended by the router's
own passes, unlike t03, which had been stopped in its second pass. The GDS
merge then stopped because the partition's layout was not given to it
(``[ERROR] LEF Cell 'acl_lookup' has no matching GDS/OAS cell``); the
configuration now names it (ADDITIONAL_GDS), and the GDS was written with
``do-gds``. Whole flow: about one hour (detailed route 35 minutes).

Sign-off (every check but drc, which ran on its own)::

   OPEN  slack        hold/func/FF: -0.020233 ns, in_hdr[98] to header_rank[98]$_DFFE_PP_/D;
                      19 of 7740 endpoints miss, by 0.1031 ns in all
                      hold/func/TT: -8.3 ps (3 ends); hold/func/SS: -3.1 ps (2 ends, u_action_table addr_in)
   OPEN  electrical   slew/func/SS: 31 pins over; worst _12856_/A 0.3924 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 120.48 ps (at most 60), u_regs.commit_vlan$_DFFE_PP_/CLK; 13 of 3464 pins over
   OPEN  structure    unread inputs apb_paddr[0], apb_paddr[1]   (now listed under [[allow]])
   OPEN  crossings    the shift-mode entry for rst_n and presetn matched nothing (the check does
                      not search the shift mode; the entry is removed)
   OPEN  levels       the partition's own run is not a PASS (slews and IR drop, p04b)
   PASS  setup at every corner, ir, power, lvs, routing, grid, macros, equiv, gatesim,
         rtl, sdc, constrained, exceptions, bench, coverage, mutants

==========================  ==================  ==================
figure                      t02 (global route)  t04a (signoff)
==========================  ==================  ==================
setup WNS, SS               +5.9 ps             +27.1 ps
hold WNS, FF                +10.6 ps            -20.2 ps (19 ends)
router violations           not routed          0
IR drop (1.6% limit)        not measured        0.871%
power                       not measured        354.4 mW
placed cells (top only)     30,693              20,424 logic (31,374 with taps)
cell area (std cells)       3,071 um2           2,845 um2
wire length                 351,702 um          332,979 um
clock latency, skew         not read            486 ps, 87 ps
==========================  ==================  ==================

The hold misses are header registers fed straight from in_hdr: global route
had met them by +9 ps after repair with a 15 ps margin, and detailed
routing took about 30 ps from them. The slews are long nets that detailed
routing made longer than global route, at no slew margin. The 13 clock pins
over 60 ps at TT hang on one leaf buffer (clkbuf_1_1__f__09573_, BUFx24,
12 loads) behind a clock gate of u_regs.

t04b: ECO stage
---------------

``make daman_acl-eco`` with the routed partition's views read setup
+21.5 ps, hold -23.45 ps and 211 cells to add or resize; with every signal
wire destroyed the router routed the whole top again (0 violations), and
setup fell to -279 ps. The result was not used (see p04 for the stage).

DRC of t04a (``signoff run --only drc``, 4 jobs) is in its own folder; its
figures are in the README if it ended before the release.

Images: runs/images/daman_acl_place.png and daman_acl_route.png are from
t05, which replaced this layout.
