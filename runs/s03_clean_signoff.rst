s03: clean run of commit 6fab32f
================================

``make signoff`` from a fresh clone of commit 6fab32f (the port balance of
run t15, the mended ECO stage with three rounds at the top), with an empty
build folder and an empty HOME, at 8 threads. It is the first whole run of
the flow as committed: the ECO stage that s02 ran was aa864c5's.

How the run went
----------------

::

   partition  synthesis to GDS            07:46 - 08:23
              extraction, ECO, GDS        08:23 - 08:39 (ECO's detailed route 0 left)
              abstract, one view a corner 08:39
   top        synthesis to global route   08:40 - 08:59
              detailed route              08:59 - 09:28 (28.5 min, 27.1 GB, 0 violations)
              finish, report, GDS         09:28 - 09:34
              round 1: extraction, ECO    09:34 - 10:09
              round 2                     10:09 - 10:49
              round 3                     10:49 - 11:29
   sign-off   partition (--record, 6 jobs) 10:14 - 10:26
              top (--record, 12 jobs)     11:29 - 11:59 (drc 30 minutes)
   own checks make checks                 11:59 - 12:09

The run did not go through ``make signoff`` to its end. At 09:26, during the
top's detailed route, the ``make signoff`` process and its shell were
stopped by their PIDs, so that the sign-off runs could be started with
``--record`` from the same checkout instead of twice (once inside
``make signoff``, whose record check compares against the previous run's
figures and would fail on any change, and once with ``--record``). Stopping
``make`` also ended its child ``make`` processes; the router itself (an
``openroad`` process started by the flow's ``flow.sh``) ran on, wrote
``5_2_route.odb`` and its log as usual. The rest of the top's layout then
ran by the same make targets that ``daman_acl-layout`` calls, in the same
checkout and environment (``do-5_3_fillcell do-5_route do-5_route.sdc
do-finish do-gds``, then ``daman_acl-extract``, ``-eco``, ``-extract-eco``,
``-eco2``, ``-extract-eco2``, ``-eco3``). Before the sign-off runs the
checkout was fast-forwarded to commit a162bcb, which changes no file of the
flow: it adds t15's record and empties the pending list (the port skew row,
which sign-off fails when nothing fails under it). Sign-off then ran once
at each level with ``--record``, and ``make checks`` after it.

So the layouts are those of a clean checkout of 6fab32f built from an empty
folder; the sign-off verdicts read a162bcb's pending list.

The partition's detailed route did not repeat s02's. Synthesis (the netlist
equal but for the checkout's path in its source attributes), placement, the
tree and global route gave the same logs as s02's; the router's first pass
then left 6,370 violations against s02's 6,243 with the same inputs and 8
threads, and its result differs (base setup +21.5 ps against +15.3 ps). The
router is therefore not repeatable here from run to run; s01 and s02 had
matched. Its cause was not looked into further.
Run s04 later put the difference down to the checkout path's length, and
run s05 showed that wrong (see their records).

Partition
---------

The base layout: setup +21.5 ps in the flow's final report (s02: +15.3 ps). The ECO stage
(now with the flow's cell policy and the flow's SDC read on the sign-off
parasitics)::

   ECO before setup_wns 21.51
   ECO before hold_wns 22.42
   ECO wire8468/A: buffer at 116.32 161.46 um
   ECO hold8677/A: driver _07253_ INVx6_ASAP7_75t_R -> INVx8_ASAP7_75t_R
   ECO cells new, resized or moved: 8; removed: 0; nets to route again: 15
   ECO after setup_wns 22.32
   ECO after hold_wns 15.23

Sign-off, one whole run with ``--record`` from a checkout beside the locked
limits::

   SIGNOFF PASS acl_lookup: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   slack    setup +22.3 ps at SS (key_rank7[104] to g_way[1].u_compare.match);
            hold +59.6 ps at SS, +36.1 ps at TT, +19.5 ps at FF
   slew     0 pins over; worst place4911/A 317.9 ps at SS (limit 320)
   clocks   clock slew 25.5 ps at TT
   drc      0 beyond the stock rules on 69 of 345 windows; LVS clean
   ir 0.337%, power 81.9 mW, 12,371 placed cells, 57.9% utilization

The worst data slew stands 2.1 ps under the limit.

Top
---

The tree stage's port balance found every port register within its band
and changed nothing::

   [INFO FLW-9260] Port registers as built: 388 from -12.7 ps
       (u_regs.commit_armed) to +8.9 ps (out_hdr[105]) of the mean clock
       arrival (427.3 ps).
   [INFO FLW-9260] Port registers balanced (0 own leaves, 0 delayed
       groups): 388 from -12.7 ps to +8.9 ps

The partitions' branches came within 2.4 ps of their targets
(u_lookup3 at 372.8 ps against 370.4 ps; in s02 it landed 11 ps late), the
action SRAM 5.5 ps early. Global route: setup +6.5 ps, hold +16.2 ps, no
overflow. Detailed route: 0 violations; setup +15.6 ps in the flow's final report.

The three ECO rounds:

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
     - +16.60 / -15.45
     - 56
     - 135 (one clock repeater)
     - 229
     - yes
     - +16.88 / +0.90
   * - eco2
     - +16.59 / +2.07
     - 11
     - 10
     - 20
     - 77, 77, 6, 6, 0
     - +16.54 / +7.87
   * - eco3
     - +16.54 / +9.05
     - 2
     - 2
     - 4
     - 65, 63, 63, 4, 4, 0
     - +16.32 / +8.27

The hold figures are under the flow's SDC, which asks 30 ps more than the
specification at the header inputs and on the hit crossing and a 10 ps
margin in the ECO; each round's router passes the whole die (about 25
minutes), so each of the later rounds cost as much as the first for a
handful of buffers.

Top sign-off, one whole run with ``--record`` (12 jobs) from the same
checkout, beside the locked limits::

   SIGNOFF PASS daman_acl: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record
   clocks   port_skew/func/SS/clk 0.028054 ns (at most 0.044444),
            u_merge.prio[35]/CLK at 0.5543, mean 0.5262; 0 of 392 over;
            TT 0.026426 ns, FF 0.025275 ns; clock slew 45.9 ps at TT
   slack    36 of 36 pass: setup +34.1 ps at SS (in_hdr[128] to
            header_rank[128]); output setup +13.6 ps (u_merge.prio[35] to
            scan_out[2]); hold +13.0 ps at SS (the action SRAM's address),
            +14.4 ps at TT, +10.4 ps at FF (a scan link of header_rank[9])
   electrical 0 pins over; worst data slew 275.4 ps at SS
   levels   acl_lookup: build/signoff/acl_lookup/report.json says PASS
   drc      0 beyond the stock rules on 442 of 2,208 windows; LVS clean
   ir 0.733% (limit 1.6%), power 355.2 mW with the partitions' runs,
   23,614 placed cells, 67.9% utilization

Both records are in runs/signoff.csv (15 figures for the partition, 16 for
the top, written by these runs).

Own checks
----------

``make checks`` on the signed databases and sign-off's netlists and
parasitics::

   scan shift    partition 4 chains (1,050 flops), top 20 chains (7,664
                 flops) shift intact
   four-state    9 passed, 0 failed
   flat timing   func slow setup +22.5 ps; func fast hold +10.4 ps; shift
                 slow and fast pass; 0 of 1,726 pins on the nets through
                 the partition pins over 320 ps; worst port slack 125.3 ps
                 (SS) and 35.7 ps (FF, the hit crossing)
   targets       51 passed, 0 failed; cells 12,371 (partition), 23,614
                 (top), 73,098 assembled; SLVT 0.4% assembled

The crossing skews with the hand-set trims (ps, limit 44.4):

.. list-table::
   :header-rows: 1

   * - copy
     - key SS
     - hit SS
     - key FF
     - hit FF
   * - u_lookup0
     - 28.9
     - -2.0
     - -9.9
     - 31.0
   * - u_lookup1
     - 7.6
     - 17.5
     - -24.7
     - **44.1**
   * - u_lookup2
     - -1.2
     - 27.6
     - -12.9
     - 33.5
   * - u_lookup3
     - 2.7
     - 21.2
     - -4.9
     - 22.9

All pass, but u_lookup1's hit crossing at FF stands 0.3 ps inside the
bound (35.1 ps in t14, 35.4 ps in s02). The trims were calibrated on s01's
layout and carry over only roughly to a new top placement: s03's top placed
differently from s02's (its port registers lay -12.7 to +8.9 ps from the
mean at the tree stage, s02's -43.9 to +41.1 ps), and its key and hit
registers moved with it. This is the
thinnest margin of the run and the strongest reason to derive the trims in
the flow from each build, which is still open.
