p11, t17: spare cells in the base layers
=======================================

Both levels now get clusters of spare cells after global placement
(``flow/common/spares.tcl``, see the plan's Spare cells). These runs placed
them, took the partition to global route and the top to its clock tree,
and ran the checks that the spares touch.

Runs
----

The partition started from run s05's synthesis and floorplan results,
copied into the build folder, since nothing under ``rtl/``, ``flow/``,
``constraints/`` or ``scripts/`` changed between s05's commit and the
branch's base. Global placement then repeats s05's exactly, at 1 thread as
at 12, so every variant and the run without spares (s05's hook after global
placement, in a folder of its own) start from the same placement. The top
followed the CI path: the partition's placement, its abstract from
``3_place`` (``make test-early``), then the top's synthesis, floorplan,
placement, clock tree and global route, once with spares and once without
from the same synthesis and floorplan.

::

   [INFO FLW-9143] Spare clusters: 15 (15 by density over 9012 cells), 180 cells, 25.37 um2.
   [INFO FLW-9143] Spare clusters: 29 (23 by density over 13559 cells), 348 cells, 49.05 um2.

Three placements of the partition's clusters were tried:

- p11a, each cluster at the free place nearest the centre of its bin's logic;
- p11b, within 5 um of that centre, the free place that covers the least
  logic;
- p11c, as p11b, and 10 um clear of every macro.

.. list-table::
   :header-rows: 1

   * -
     - no spares (s05)
     - p11a
     - p11b
     - p11c
   * - clusters in the compare channel
     - none
     - 4
     - 4
     - 0
   * - detailed placement moves (um, total / most)
     - 2,133.9 / 32.8
     - 2,163.8 / 32.8
     - 2,142.6 / 32.8
     - 2,153.4 / 32.8
   * - setup / hold after the tree (ps)
     - +15.5 / +24.5
     - +21.6 / +24.7
     - +40.9 / +23.7
     - +17.1 / +24.8
   * - setup at the end of repair at global route (ps)
     - +15.2
     - -30.7
     - +15.1
     - +16.7
   * - setup in the global route report (ps), TNS
     - -19.6, -19.6
     - -271.1, -3,223
     - -197.3, -1,094
     - +16.6, 0
   * - global route overflow
     - 0
     - 0
     - 0
     - 0

Cause and fix
-------------

In p11a and p11b the worst path at global route ran from a rank 7 key
register in the port strip to a compare register in the compare channel.
In p11a its first net, ``_00796_`` from ``key_rank7[107]``, had 455 um of
guides against 176 um in s05 for the same pins, and 322 ps of wire delay::

   974.78  322.67  660.40 v place4429/A (BUFx6f_ASAP7_75t_L)
   ...
   -271.10   slack (VIOLATED)

Repair at global route had left p11b at +15.1 ps, but the incremental route
after it detoured a key net again (``net8508``, 212 ps of wire). Four of the
15 clusters stood in the compare channel, which is 15 um wide between two
macro pin edges and carries the key fanout. Keeping every cluster 10 um
from the macros (``SPARE_MACRO_KEEPOUT``) moved three of those four to the
channel's ends and one to the port strip, and p11c meets setup at global
route with no negative slack.

The pictures mark each spare in red: the partition's placement of p11c
(``runs/images/p11_spares_acl_lookup.png``), with three of the channel's
clusters at its ends (two south, one north), the fourth and the other 11 in
the port strip, and the top's
of t17 (``runs/images/t17_spares_daman_acl.png``), along the spine's logic.
They were drawn by ``flow/common/place_image.py`` with
``IMAGE_MARK='spare_*'``.

Every spare kept its cell, place, orientation, status and nets from
``3_3_place_gp`` through ``3_place``, ``4_cts`` and ``5_1_grt`` in p11c,
and from ``3_3_place_gp`` through ``4_cts`` in t17. Detailed placement
reports no violation at either level.

Top
---

.. list-table::
   :header-rows: 1

   * -
     - t17, spares
     - t17, no spares
   * - detailed placement moves (um, total / most)
     - 2,350.4 / 9.2
     - 2,346.5 / 9.2
   * - setup / hold after the tree (ps)
     - -55.8 / -98.4
     - -48.1 / -110.0
   * - hold buffers from the tree's repair
     - 8,080
     - 8,032
   * - global route
     - stops with GRT-0116
     - stops with GRT-0116

Timing at the top rests on the partition's abstract from ``3_place``, whose
clock-to-output arcs carry the unbuffered clock net, so it is an estimate
for comparing the two columns only. With that abstract the global route
stops in both columns at the last incremental route of the post-route hook
(``flow/common/post_grt.tcl``), after its second timing repair::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The run without spares stops at the same place, so the spares do not cause
it; s05 routed the top on the routed partition's abstract. The macro branches were built against a
mean register arrival of 468.9 ps with spares; before the clock means left
out the spare flops, that mean was lost to their missing arrival (-INF).

Checks
------

- ``make test-early``: both early sign-off runs PARTIAL with every check
  passed; the partition's, on the placement with spares, passes
  ``constrained`` with the spare flops' clocks tied.
- ``make test-floorplan``: passes, with the new bad case
  (``FAIL spares/fixed: 180 spare cells, 1 of them not fixed,
  do-not-touch and tied {spare_0_nand0 (placed)}``).
- Scan shift on the partition's tree database: four chains, 1,050 flops,
  15 spare flops listed as left out; the unchanged script counted 1,065
  flops and failed. On the top's placement with the partition's tree
  database: 20 chains, 7,664 flops, 29 spare flops listed. The bad case
  that moves one spare's clock to ``clk`` fails with ``FAIL flops: 1050 of
  1051``, and the cut link case still cuts a real link.
- Sign-off's structure, equiv and rtl checks on s05's final partition with
  108 clusters added (the hook run on the filled database) pass. With an
  ``[[allow]]`` entry for ``constant_output`` on ``spare_*`` the structure
  check fails: ``fail listed: 1 [[allow]] names that match no finding:
  constant_output spare_*``.

Not run
-------

The partition's detailed route, fill and ECO stage were not run with
spares, nor the top past its clock tree on a routed partition's abstract,
a whole sign-off run, or the flat timing and target checks on routed
databases. The spares' state after the top's global route was not read,
since the failed stage wrote no database.
