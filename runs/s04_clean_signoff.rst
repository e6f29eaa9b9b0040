s04: clean run of commit 09d0cb3
================================

``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of commit
09d0cb3, with an empty build folder and an empty HOME, at 12 threads
(``FLOW_THREADS=12 SIGNOFF_JOBS=12``). It ran from start to end in one
process, with no step started or stopped by hand, and exited 0. Commit
09d0cb3 is s03's flow with the branch trims recalibrated on s03's flat
timing (below) and the ``SIGNOFF_RECORD`` switch in the Makefile.

How the run went
----------------

::

   partition  synthesis to GDS            12:39 - 13:11 (detailed route 13 min)
              extraction, ECO, GDS        13:11 - 13:23 (ECO's detailed route 0 left)
              abstract, one view a corner 13:24
   top        synthesis to global route   13:24 - 13:40
              detailed route              13:40 - 13:58 (18 min, 28.0 GB, 0 violations)
              finish, report, GDS         13:58 - 14:05
              round 1: extraction, ECO    14:05 - 14:30
              round 2                     14:30 - 14:59
              round 3                     14:59 - 15:07 (nothing to mend)
   sign-off   partition (--record)        15:07 - 15:14
              top (--record)              15:14 - 15:39 (drc 24 minutes)
   own checks make checks                 15:39 - 15:47
   make signoff: EXIT 0 after 3 h 8 min

Partition
---------

The partition's layout repeated s03's exactly. Its router passes left
6,370, 1,400, 966, 45, 11, 11 and 0 violations in both runs, the ECO stage
printed the same lines (setup 21.51 -> 22.32 ps, 8 cells, 15 nets), the
routed picture is the same file, and sign-off gave the same figures::

   SIGNOFF PASS acl_lookup: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   slack    setup +22.3 ps at SS; hold +19.5 ps at FF
   slew     0 pins over; worst place4911/A 317.9 ps at SS (limit 320)
   drc      0 beyond the stock rules on 69 of 345 windows; LVS clean
   ir 0.337%, power 81.9 mW, 12,371 placed cells

s03 ran at 8 threads and s04 at 12, so the thread count does not change
the route. See below for what does.

Top
---

The port balance found every port register within its band (-13.4 to
+10.2 ps of the mean) and changed nothing. With the new trims the branches
need less delay ahead of the register tree (7 buffers, mean register
arrival 548.9 ps against 565.4 ps in s03), and the partitions' pins landed
as follows::

   [INFO FLW-9254] u_lookup0 clocked at 404.5 ps against 400.9 ps, 11 delay buffers
   [INFO FLW-9254] u_lookup1 clocked at 388.3 ps against 388.9 ps, 11 delay buffers
   [INFO FLW-9254] u_lookup2 clocked at 389.3 ps against 386.9 ps, 1 delay buffers
   [INFO FLW-9254] u_lookup3 clocked at 372.8 ps against 365.9 ps, 1 delay buffers

u_lookup3's branch, with one delay buffer and its pin buffer, landed at
372.8 ps as in s03, 6.9 ps after its target, so its trim acts as about
-10 ps instead of -17.
Detailed route: 4,518, 407, 171 and 0 violations. The ECO rounds:

.. list-table::
   :header-rows: 1

   * - round
     - before (setup / hold, flow SDC, ps)
     - hold endpoints
     - cells changed
     - nets routed again
     - router passes to 0
     - after (setup / hold)
   * - eco
     - +3.06 / -8.26
     - 56
     - 119 (one clock repeater)
     - 200
     - 386, 140, 139, 0 (16 min)
     - +11.95 / +4.13
   * - eco2
     - +11.77 / +3.41
     - 21
     - 19
     - 38
     - 101, 81, 81, 4, 4, 0 (21 min)
     - +11.69 / +6.12
   * - eco3
     - +11.88 / +10.15
     - 0
     - 0
     - 0
     - not run
     - unchanged

The hold figures are under the flow's SDC, which asks 30 ps more than the
specification at the header inputs and on the hit crossing and a 10 ps
margin in the ECO, so the third round found nothing to mend and its router
did not run.

Sign-off, from the same checkout, which sits beside the locked limits::

   SIGNOFF PASS daman_acl: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record
   clocks   port_skew/func/SS/clk 0.021445 ns (at most 0.044444),
            u_merge.prio[35]/CLK at 0.5291, mean 0.5077; 0 of 392 over;
            TT 0.02052 ns, FF 0.019855 ns; clock slew 48.3 ps at TT
   slack    36 of 36 pass: setup +37.8 ps at SS (in_valid to the clock
            gate _18493_); output setup +9.3 ps (u_merge.prio[35] to
            scan_out[2]); hold +10.3 ps at SS and TT (the action SRAM's
            address), +10.2 ps at FF (a scan link of header_rank[37])
   electrical 0 pins over; worst data slew 259.1 ps at SS
   levels   acl_lookup: build/signoff/acl_lookup/report.json says PASS
   drc      0 beyond the stock rules on 442 of 2,208 windows; LVS clean
   ir 0.726% (limit 1.6%), power 355.2 mW with the partitions' runs,
   23,547 placed cells, 67.9% utilization

Both levels wrote their figures to runs/signoff.csv (15 for the partition,
16 for the top). The record check is not applicable in a ``--record`` run.

Own checks
----------

::

   scan shift    partition 4 chains (1,050 flops), top 20 chains (7,664
                 flops) shift intact
   four-state    9 passed, 0 failed
   flat timing   func slow setup +20.5 ps; func fast hold +10.2 ps; shift
                 slow and fast pass; 0 of 1,726 pins on the nets through
                 the partition pins over 320 ps; worst port slack 116.3 ps
                 (SS) and 35.8 ps (FF, the hit crossing)
   targets       51 passed, 0 failed; cells 12,371 (partition), 23,547
                 (top), 73,031 assembled; SLVT 0.4% assembled

Branch trims
------------

s03's flat timing showed each copy's hit skew at FF well above its key skew
at SS (u_lookup1 44.1 ps at FF against 7.6 ps at SS). A branch's delay
buffers shrink more from SS to FF than the top's register tree does, so a
pin balanced at SS comes early at FF. Across s03's four copies a pin 1 ps
later at SS came only 0.34 ps later at FF. For a delay buffer alone the
ratio is about 0.6. We therefore moved each pin so that its SS key skew
nears its FF hit skew, by 0, +20, +20 and +12 ps at SS (trims 18, 6, 4 and
-17 ps). Crossing skews, capture less launch, in ps against 44.4:

==========  ===========================  ===========================  ======================
copy        s03 key / hit SS, FF         s04 key / hit SS, FF         s04 worst (expected)
==========  ===========================  ===========================  ======================
u_lookup0   28.9 / -2.0, -9.9 / 31.0     23.1 / -11.5, -20.7 / 27.9   27.9 (31.0)
u_lookup1   7.6 / 17.5, -24.7 / 44.1     15.1 / -6.3, -21.0 / 25.5    25.5 (32.1 to 37.3)
u_lookup2   -1.2 / 27.6, -12.9 / 33.5    19.1 / -8.9, -3.4 / 9.4      19.1 (21.5 to 26.7)
u_lookup3   2.7 / 21.2, -4.9 / 22.9      -9.7 / 19.0, -15.7 / 20.1    20.1 (15.7 to 18.8)
==========  ===========================  ===========================  ======================

The worst crossing skew went from 44.1 to 27.9 ps. The per-copy figures
follow the expectation only roughly, because the top's own key and hit
registers moved too. The register mean came 16.5 ps earlier, the top's hit
registers now sit 9 to 12 ps after its key registers at SS instead of
25 ps, and u_lookup3 landed 6.9 ps late. The trims stay figures set by
hand from one layout. ``scripts/trim_advice.py``, now run at the end of the
flat timing check, gives the trims that would balance each copy on the
layout just built. On s04 it advises::

   trim advice u_lookup0: trim 18 ps, worst crossing skew 27.9 ps; move +3 ps -> trim 21 ps
   trim advice u_lookup1: trim 6 ps, worst crossing skew 25.5 ps; move +8 ps -> trim 14 ps
   trim advice u_lookup2: trim 4 ps, worst crossing skew 19.1 ps; move -6 ps -> trim -2 ps
   trim advice u_lookup3: trim -17 ps, worst crossing skew 20.1 ps; move +22 ps -> trim 5 ps

No further move is needed at 27.9 ps against 44.4 ps, so the trims in the
flow stay at s04's.

Router repeatability
--------------------

s03 recorded that the partition's router did not repeat s02's route with
the same inputs. s04 repeated s03 exactly, at another thread count. s03 and
s04 were checkouts whose paths have the same length, while s02's path was
13 characters longer. We cloned the same commit to a new path of s02's
length and ran the partition to its detailed route at 3 threads. The
router's first two passes left 6,243 and 1,283 violations, which are s02's
figures and not s03's, and the run was then stopped. So the router repeats
for checkouts whose paths have the same length, and a checkout at a path of
another length gets another route of the same inputs. The path reaches the
synthesized netlist's source attributes. How it then changes the route was
not traced. Sign-off judges each build on its own, and the two routes of
the partition both pass (s02 +15.3 ps, s03 and s04 +22.3 ps setup).

Run s05 later showed this conclusion wrong: on the machine that replaced
this one, a checkout at s04's own path and one at another path of the same
length both took s02's route. The path's length does not decide the route
(see the s05 record).

Release 1.1
-----------

In the same build, sign-off ran once more at each level with ``--release``
(each into its own folder, at commit 09d0cb3 with s04's runs/signoff.csv),
and ``make handoff`` built the views::

   SIGNOFF PASS acl_lookup: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   SIGNOFF PASS daman_acl: 30 passed; not applicable: frozen, antenna,
                rebuilt, faults
   record   17 and 18 of 17 and 18 items within 2% of runs/signoff.csv
   mutants  partition: survivor 103 (control), lookup_rank6 stuck at 1;
            control 95.0% by the design's own bench alone
   handoff check: 22 files present, views and SDC passed

At a release the partition's mutants count only the top's bench, which
reads the partition's hit outputs in lookup cycles alone, so mutant 103
survives it. The partition's own bench catches it in the ordinary run.

The checkout was then fast-forwarded to commit fcdec92, which changes no
file of the flow or the sign-off configuration (it adds the trim advice to
``make checks``, this record and the documents), and ``make checks`` ran
again on the same build. It passed with the same figures (scan 5 and 21
passed, four-state 9, flat timing 3 of 3 in each session, 51 targets) and
wrote the trim advice above.

Sign-off's DRC checks a drawn sample of windows (69 of the partition's
345, 442 of the top's 2,208), so it ran again on other draws of the same
databases (``signoff run --only drc --seed N``, each into its own folder)::

   partition  seeds 2, 3, 4, 5   SIGNOFF PASS, 69 windows each
   top        seed 2             SIGNOFF PASS, 442 windows (1,421 s)
   top        seed 3             no result: the machine was shut down
                                 while it ran, and its log was lost

The draws may overlap, and their union was not counted. Windows outside
the draws were not checked.

Not checked, and thin
---------------------

- Top DRC ran on the 442 of 2,208 windows that sign-off draws. The other
  windows were not checked.
- The partition's worst data slew is 317.9 ps against 320 ps, and the top's
  output setup to scan_out[2] is +9.3 ps (s03 +13.6 ps).
- The hold figures of every corner sit at the ECO's 10 ps margin
  (+10.2 to +10.3 ps), which the flow sets on purpose.
