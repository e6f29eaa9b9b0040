s05: clean rebuild of commit fcdec92 on a replaced machine
==========================================================

``make signoff`` from a fresh clone of commit fcdec92 (at /work/s05), with
an empty build folder and an empty HOME, at 12 threads (``FLOW_THREADS=12
SIGNOFF_JOBS=12``), without ``--record``. The machine that ran s01 to s04
had been replaced, so this run asks whether the committed files rebuild a
signed-off design on another machine. Commit fcdec92 has the same flow,
constraints and sign-off configuration as s04's commit 09d0cb3. The run
went from start to end in one process, with no step started or stopped by
hand. For the first 17 minutes a CI rehearsal ran beside it, and from
18:00 to 18:42 a partition run at 3 threads (the router check below), so
its stage times are longer than s04's.

How the run went
----------------

::

   partition  synthesis to GDS            17:08 - 18:06 (detailed route 27 min)
              extraction, ECO, GDS        18:06 - 18:25 (ECO's detailed route 0 left)
              abstract, one view a corner 18:25
   top        synthesis to global route   18:26 - 18:46
              detailed route              18:46 - 19:11 (25 min, 28.4 GB, 0 violations)
              finish, report, GDS         19:11 - 19:20
              round 1: extraction, ECO    19:20 - 19:49
              round 2                     19:49 - 20:20
              round 3                     20:20 - 20:47
   sign-off   partition, then top         20:48 - 21:28 (top drc in the run)
   own checks make checks                 21:28 - 21:34
   make signoff: exit 2 after 4 h 26 min (the top's record check)

Partition
---------

The partition took s02's route, not s04's: the router's passes left
6,243, 1,283, 1,060, 40, 10, 9, 9 ... and 0 violations, and the ECO stage
printed s02's lines (setup 15.33 -> 15.68 ps by the flow's extraction, 9
cells, 17 nets, 0 router violations left). Sign-off::

   SIGNOFF PASS acl_lookup: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   slack    setup +15.7 ps at SS (key_rank7[37] to a way's match
            register); hold +18.4 ps at FF (a write-data input of way 9's
            SRAM)
   slew     0 pins over; worst place4834/A 306.7 ps at SS (limit 320)
   drc      0 beyond the stock rules on 69 of 345 windows; LVS clean
   record   17 of 17 figures within 2% of runs/signoff.csv (s04)
   ir 0.338%, power 81.9 mW, 12,371 placed cells

The record check passes: s04's recorded figures hold for this route too
(setup 15.7 against 22.3 ps is within 2% of the period).

Top
---

The port balance moved one late port register to a leaf of its own and put
48 early port registers of eight leaves behind one delay buffer each (+1.2
to +19.8 ps); as built they spread from -26.8 to +20.1 ps of the mean
(445.3 ps). The branches landed as follows::

   [INFO FLW-9254] u_lookup0 clocked at 404.5 ps against 403.3 ps, 11 delay buffers
   [INFO FLW-9254] u_lookup1 clocked at 391.0 ps against 391.3 ps, 11 delay buffers
   [INFO FLW-9254] u_lookup2 clocked at 389.3 ps against 389.3 ps, 1 delay buffers
   [INFO FLW-9254] u_lookup3 clocked at 372.8 ps against 368.3 ps, 1 delay buffers

Detailed route: 4,184, 389, 138, 2, 1, 1 and 0 violations. The ECO rounds:

.. list-table::
   :header-rows: 1

   * - round
     - before (setup / hold, flow SDC, ps)
     - cells changed
     - nets routed again
     - router passes to 0
     - after (setup / hold)
   * - eco
     - +24.00 / -14.66
     - 133 (one clock repeater)
     - 224
     - 308, 135, 133, 0
     - +10.20 / -5.58
   * - eco2
     - +10.20 / -3.14
     - 43
     - 86
     - 92, 79, 75, 7, 7, 0
     - +10.35 / +4.40
   * - eco3
     - +10.35 / +7.25
     - 2
     - 4
     - 57, 57, 57, 2, 2, 0
     - +10.24 / +4.75

The hold figures are under the flow's SDC, which asks 30 ps more than the
specification at the header inputs and on the hit crossing, and the ECO
adds a 10 ps margin, so a round mends endpoints that sign-off passes. Unlike
s04, the third round had two cells to mend, and its router ran.

Sign-off, from the same checkout, which sits beside the locked limits::

   SIGNOFF FAIL daman_acl: 29 passed; failed: record; not applicable:
                frozen, antenna, rebuilt, faults
   record   17 of 18: cell_area_um2 3110.9, recorded as 3220.6 (within
            64.4); the other 17 figures within 2% of s04's
   clocks   port_skew/func/SS/clk 0.023887 ns (at most 0.044444),
            header_rank[154]/CLK at 0.4845, mean 0.5083; 0 of 392 over;
            TT 0.018707 ns, FF 0.01541 ns; clock slew 52.6 ps at TT
   slack    setup +10.2 ps at SS (header_rank[88] to
            u_range.match_rank2[14]); output setup +85.9 ps; hold +18.9 ps
            at SS (the action SRAM's address), +9.7 ps at FF
            (header_rank[718] to header_rank[910])
   electrical 0 pins over; worst data slew 279.3 ps at SS
   levels   acl_lookup: build/signoff/acl_lookup/report.json says PASS
   drc      0 beyond the stock rules on 442 of 2,208 windows; LVS clean
   ir 0.772% (limit 1.6%), power 355.0 mW with the partitions' runs,
   22,981 placed cells (s04 23,547), 67.8% utilization

Every check of the specification's limits passes. The record check fails
on one figure: the top's standard-cell area is 3.4% below s04's, with 566
fewer cells, while the die, the netlist, the slacks, the power and the wire
length stay within 2%. The partition that the top is built on took another
route (above), so its timing views differ and the top's repairs differ
with them; which repairs account for the 566 cells was not traced.

Run of record
-------------

The record check ties sign-off to the figures of one build, and the route
that a build takes depends on the machine (below). On this machine a clean
``make signoff`` reproduces s05's route, so sign-off ran once more at each
level with ``--record`` on s05's build, from the same checkout (partition
first, since the top's levels check reads its report). runs/signoff.csv
now holds s05's figures::

   SIGNOFF PASS acl_lookup: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record         21:37 - 21:52
   SIGNOFF PASS daman_acl: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record                 21:52 - 22:19

The record check is not applicable in a ``--record`` run. Every other
check gave the same verdicts as in the ``make signoff`` run above.

s04's build would now fail the top's record check on its cell area (3,220.6
against 3,110.9 um2, 3.5% over). Release 1.1's sign-off, at commit 09d0cb3
with s04's runs/signoff.csv, stands as the s04 record gives it.

Own checks
----------

``make checks`` passed on s05's build::

   scan shift    partition 4 chains (1,050 flops), top 20 chains (7,664
                 flops) shift intact; 21 passed, 0 failed
   four-state    9 passed, 0 failed
   flat timing   func slow setup +10.2 ps; func fast hold +9.7 ps; shift
                 slow and fast pass; 0 of 1,735 pins on the nets through
                 the partition pins over 320 ps; worst port slack 166.1 ps
                 (SS) and 34.8 ps (FF, the hit crossing)
   targets       51 passed, 0 failed; 12,371 cells (partition), 22,981
                 (top), 72,465 assembled; SLVT 0.4% assembled

Crossing skews, capture less launch, in ps against 44.4, with the trims of
s04 (18, 6, 4 and -17 ps)::

   u_lookup0   key / hit SS 6.0 / -14.1, FF -24.4 / 24.1
   u_lookup1   key / hit SS 3.8 / -12.5, FF -21.5 / 20.3
   u_lookup2   key / hit SS 11.6 / -21.1, FF -3.2 / 1.7
   u_lookup3   key / hit SS -1.3 / -9.6, FF -5.4 / 1.7

The worst is 24.4 ps (s04 27.9 ps): the trims set on s03's layout hold on
a third top placement. The trim advice on this layout is 25, 12, -7 and
-20 ps (worst 22.0 ps expected); no move is needed, so the flow's trims
stay.

Router repeatability
--------------------

The s04 record put the partition's two routes down to the checkout path's
length. To test that on this machine, a clone at s04's own path
(/work/s04, commit fcdec92) ran the partition to its detailed route at 3
threads. Its synthesized netlist equalled s05's but for the path in the
source attributes, and its floorplan, placement and tree logs printed the
same figures. The router's first pass left 6,243 violations, s02's figure,
and that run was then stopped. So on this machine both paths of s04's
length give s02's route, and on the previous machine the same length gave
s03's route twice. The path's length does not decide the route. What does
(the machine, or a state of the run not in the committed files) was not
traced. Both routes pass sign-off.

Pictures
--------

The routed partition (``runs/images/s05_acl_lookup_route.png``) and the
routed top after its third ECO round (``runs/images/s05_daman_acl_route.png``),
drawn by ``make acl_lookup-route-image`` and ``make daman_acl-route-image``
on s05's build and copied under these names. The README's pictures stay
s04's.
