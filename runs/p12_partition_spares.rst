p12: the partition with spare cells, through sign-off
=====================================================

The partition from a clean clone of commit ef44267 (spare cells merged),
with an empty build folder and HOME, at 5 threads (6 from the ECO stage
on): ``make acl_lookup-layout``, ``make acl_lookup-abstract`` and sign-off
at its level. Three other runs shared the machine.

Layout
------

Global placement gave 9,012 movable cells and the hook placed 15 clusters::

   [INFO FLW-9143] Spare clusters: 15 (15 by density over 9012 cells), 180 cells, 25.37 um2.

Detailed route: 6,560, 1,524, 1,137, 39, 4, 4 and 0 violations (44 min).
The flow's final report read setup +23.9 ps.

The ECO stage mended 19 cells and 34 nets (setup +24.1 ps, hold -7.6 ps on
sign-off's extraction before it). Its router then stopped::

   [ERROR DRT-1231] Pin staging\[44\]$_SDFFE_PN0P_/SE does not have access point

on a net that the ECO had not touched. The stage now catches DRT-1231 and
routes every signal net again along its guides (commit 8cb4282). Run again
from the same extraction, it did so: 6,556, 1,576, 1,140, 31, 14, 14 and 0
violations, with the ECO's own extraction at setup +29.2 ps and hold
-4.3 ps after it.

The routed partition's insertion, for the top's branch targets, was 161.0
and 162.7 ps at SS and 105.9 and 107.4 ps at FF (rank 5, rank 9).

Sign-off
--------

Every spare stands in the layout, and the structure, LVS, equivalence and
RTL checks accept them with no ``[[allow]]`` entry::

   PASS  structure    7 of 7      PASS  lvs      7 of 7
   PASS  equiv        6 of 6      PASS  rtl      6 of 6
   PASS  placement    4 of 4      PASS  routing  6 of 6
   FAIL  electrical   7 of 13
           fail slew/func/SS: 2 pins over; worst place5040/A 0.412 ns (at most 0.32),
                place5038/A 0.4119 ns (at most 0.32)   (and at TT, FF and in shift)
   FAIL  slack        34 of 36
           fail hold/func/FF: -0.000689 ns, staging[51]$_SDFFE_PN0P_/QN to
                g_way[9].u_way.u_macro/wd_in[51]; 1 of 5009 endpoints  (and in shift)

The ECO stage had computed its repairs on the routing before the fallback,
and the full route after them moved wires it had not planned for: two
pins ended 92 ps over the slew limit and one SRAM write-data input 0.7 ps
short of hold. The partition's ECO stage has one round, where the top's has
three. A second round on this layout, or a cause of DRT-1231 that avoids
the full route, is the next step; neither was run.

The rest of sign-off passed, DRC on the sampled windows among it, and the
record check failed on the cell area as well as on that hold::

   PASS  drc          3 of 3      PASS  gatesim   24 of 24
   PASS  ir           2 of 2      PASS  mutants   2 of 2
   FAIL  record       15 of 17
           fail cell_area_um2: 1627.8, recorded as 1592.1 (within 31.8)
           fail hold_slack_ns: -0.000689, recorded as 0.018412 (within 0.0178)
   SIGNOFF FAIL acl_lookup (not signed off): 26 passed; failed: slack,
                electrical, record

The spares and the cells that detailed placement and repair placed around
them add 2.2% of cell area (12,754 placed cells, 57.96% utilization)
against s05's recorded figures, which the record check allows only 2%, so
release 1.2's run of record must write new figures, as it will.

Picture
-------

The routed partition after its ECO stage
(``runs/images/p12_acl_lookup_route.png``), drawn by
``flow/common/route_image.py`` from its GDS.
