p13: the partition's ECO rounds on p12's routed layout
======================================================

Run p12 left two slews at 412 ps and one hold miss of 0.7 ps after its ECO
stage. Three changes to the stage (commit da87582) were tried on p12's own
routed database, ``base/6_final.odb``, and on sign-off's extraction of it,
each in a clone of its own with that database and extraction copied in.

- DRT-1231: the router stopped on a pin of a net that the ECO had not
  touched. The stage now reads the pin from the router's message, takes
  the wires off that pin's net too, keeping its guides, and runs the
  router again (at most 8 times); only then does it route every signal net
  again, as p12 did.
- Long nets: ``place5041`` drives ``place5040`` and ``place5038`` 69.7 um
  to the west on one row. The stage sized the driver up, BUFx2 to BUFx4f,
  and the slew at their inputs went from 513 ps to 412 ps and no further.
  A load over the slew limit 40 um or more straight from its driver now
  gets a buffer half way, shared with the other loads over the limit on
  that net within 20 um of it.
- A second round: each round reads the round before's final database and
  sign-off's extraction of it, so what one round's routing leaves, the
  next one mends (base, eco, eco2; the top has three rounds).

p13b: the retry alone (old slew rule), 6 threads
------------------------------------------------

The first round made p12's 19 cell changes and 34 nets. Its router stopped
where p12's did, and the retry took it on::

   [ERROR DRT-1231] Pin staging\[44\]$_SDFFE_PN0P_/SE does not have access point
   [WARNING FLW-9310] ECO detailed route stopped on staging\[44\]$_SDFFE_PN0P_/SE without access point;
     its net net5900 loses its wires too and the route runs again (attempt 1 of 8).

The router passes then read 494, 83, 74, 5, 5 and 0 violations, and 35
nets were routed again (p12's full route: 6,556 on its first pass). The
stage's own extraction after it: setup +23.5 ps, hold -0.9 ps, and the two
slews at 402 ps, as the driver sizing alone leaves them. 29 minutes.

p13c: the three changes, 4 threads
----------------------------------

First round (on sign-off's extraction of ``base``: setup +24.1 ps, hold
-7.6 ps, 12 pins over the slew limit, worst 513 ps)::

   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO place5040/A place5038/A: 69.7 um from the driver; buffer half way at 81.35 135.68 um
   ECO _11859_/B: 73.3 um from the driver; buffer half way at 82.03 132.30 um
   ECO cells new, resized or moved: 20; removed: 0; nets to route again: 35

The router stopped on the same pin, the retry took net5900 on, and 36 nets
were routed again with no violation left. Second round, on sign-off's
extraction of the first: setup +24.1 ps, hold +2.8 ps, no pin over the slew
limit. With its hold margin of 5 ps it added one hold buffer (2 nets
routed again), and its own extraction read setup +24.3 ps and hold +4.6 ps.
Both rounds with their extractions, final reports and GDS took 59 minutes.

Sign-off on p13c's ``eco2`` variant, with an empty pending list, at
``-j 4``: setup +34.1 ps (SS), hold +8.0 ps (FF), IR drop 0.324%, and
every check passed but the record::

   PASS  slack        36 of 36      PASS  electrical  13 of 13
   PASS  structure    7 of 7        PASS  lvs         7 of 7
   PASS  equiv        6 of 6        PASS  drc         3 of 3
   PASS  gatesim      24 of 24      PASS  mutants     2 of 2
   FAIL  record       15 of 17 items passed
           fail cell_area_um2: 1628.1, recorded as 1592.1 (within 31.8)
           fail setup_slack_ns: 0.034142, recorded as 0.015681 (within 0.0178)
   SIGNOFF FAIL acl_lookup (not signed off): 28 passed; failed: record

The record holds s05's figures, from before the spare cells (1.4% of the
cells); the run of record of release 1.2 renews it.

The databases of the release build (s08) and of this run agree: the
release build's partition equals p12's (and so p13's start) at the
floorplan, placement and tree stages, written as DEF and compared with
``scripts/compare_builds.sh``.

That script was seen to fail on a bad input: run n1 (before the spares)
against p12 (with them) at ``3_place`` printed ``DIFFERENT
acl_lookup/base/3_place.odb: 10804 differing lines`` and exited 1, and a
stage that does not exist printed ``MISSING`` and exited 2. n1 against
run n2 (another checkout path) gave ``EQUAL`` at placement, the tree and
global route.
