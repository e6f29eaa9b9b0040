s08: release 1.2's run of record, and a second build (s08b)
============================================================

Run s08 is one ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of
commit cb1594d, with an empty build folder and HOME, on a machine with 15
CPUs and 47 GB (the thread counts are ``make signoff``'s defaults, 12).
Nothing else was started in its checkout or build folder. Other runs shared
the machine: the p13 runs of the partition's ECO stage (4 to 12 threads,
until 09:15), a CI rehearsal (nice 10, 09:17 to 09:36), a dry run of the
ECN script (2 threads, 10:43 to 10:47) and the second build.

Run s08b is the second build of the same commit under other conditions:
a checkout path 28 characters longer
(``/work/rel12_second_build_at_a_longer_path`` against ``/work/rel12``),
7 CPUs (``taskset -c 8-14``, nice 19) against 15, and one more
environment variable. Its build manifest says so (``cpus_allowed 7``; it
was written by the wrapper outside make, so it reads OMP_NUM_THREADS
unset, which make exports as 12 for every flow step). It ran the partition's
layout and abstract and the top through its global route beside s08, then
waited for s08's top layout, since each top route peaks near 30 GB. Its
wrapper script stopped on a quoting error after the top's global route
(10:07); a second wrapper in the same checkout, with the same HOME, CPUs,
nice and variable, waited for s08's top layout and ran ``make
daman_acl-layout``, which went on from the global route.

Build manifest of s08::

   commit cb1594dd5a07ab4347c5855260b79c5da21c53cd
   checkout /work/rel12
   openroad 26Q2 
   openroad_sha256 612d115f42d6b5f4
   yosys Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   yosys_sha256 bef4562caf082b5e
   orfs_scripts_sha256 06346db926150292
   signoff signoff 1.6d
   glibc ldd (Debian GLIBC 2.41-12+deb13u5) 2.41
   cpu AMD EPYC
   cpu_flags fma avx avx2 
   cpus_online 15, cpus_allowed 15
   flow_threads 12, omp_num_threads 12, glibc_tunables unset

Timeline (UTC): partition synthesis 07:58, route 08:48, its two ECO rounds
09:10 and 09:28, abstract 09:31; top synthesis 09:32, tree 09:52, global
route 10:00, route 10:21, ECO rounds 10:49, 11:26 and 12:02; sign-off of
the partition from 12:07, of the top from 12:18.

Partition
---------

The spare hook placed 15 clusters::

   [INFO FLW-9143] Spare clusters: 15 (15 by density over 9012 cells), 180 cells, 25.37 um2.

Detailed route: 6,560, 1,524, 1,137, 39, 4, 4 and 0 violations. The two
ECO rounds did what run p13c's did on the same database (the stage
databases are equal to p12's from the floorplan on): the first round changed 20
cells (design repair's 8 buffers and 2 sizings, 4 hold buffers, five slew
buffers, two of them half way along the long nets, and one larger driver),
stopped on DRT-1231 at ``staging[44]``'s scan enable, rerouted net5900
with the 35 changed nets and finished clean (36 nets); the second, on
sign-off's extraction of the first (setup +24.1 ps, hold +2.8 ps), added
one hold buffer for its 5 ps margin.

Insertion behind the partition's clk pin, for the top's branch targets
(``acl_lookup_insertion.tsv``): 161.3 ps (rank 5) and 163.2 ps (rank 9)
at SS, 106.1 and 107.9 ps at FF.

Sign-off with ``--record``::

   SIGNOFF PASS acl_lookup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +34.1 ps (SS), hold +8.0 ps (FF; +55.4 at SS, +36.0 at TT), worst
data slew 302.7 ps at SS against 320 ps, clock slew at most 36.2 ps, clk
port skew 12.8 ps at SS, IR drop 0.324%, 12,757 cells (180 of them spares)
and 1,628.1 um2 of cell area, 58.0% utilization. The record in
``runs/signoff.csv`` is renewed from this run. Sign-off with ``--release``
on the same build afterwards::

   SIGNOFF PASS acl_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The spare hook placed 29 clusters::

   [INFO FLW-9143] Spare clusters: 29 (23 by density over 13883 cells), 348 cells, 49.05 um2.

The tree stage derived the branch targets from the partition's insertion
(no trim entered by hand) and built the copies' branches within 16.4 ps of
their crossing targets at the placement's estimate::

   [INFO FLW-9270] u_lookup0 clocked at 343.0 ps (SS target 334.6 ps), 9 delay buffers, pin buffer BUFx24_ASAP7_75t_L; key / hit skew 5.1 / -11.7 ps at SS, -11.0 / 12.7 ps at FF.
   [INFO FLW-9270] u_lookup1 clocked at 337.2 ps (SS target 330.6 ps), 9 delay buffers, pin buffer BUFx10_ASAP7_75t_L; key / hit skew -0.7 / -13.9 ps at SS, -16.4 / 11.4 ps at FF.
   [INFO FLW-9270] u_lookup2 clocked at 328.4 ps (SS target 334.8 ps), 0 delay buffers, pin buffer BUFx4_ASAP7_75t_L; key / hit skew -9.5 / 3.2 ps at SS, -7.7 / 9.6 ps at FF.
   [INFO FLW-9270] u_lookup3 clocked at 327.3 ps (SS target 330.2 ps), 0 delay buffers, pin buffer BUFx4_ASAP7_75t_L; key / hit skew -10.6 / -4.9 ps at SS, -8.5 / 2.9 ps at FF.

The port balance held its 388 port registers within -16.5 and +9.4 ps of
the mean arrival (416.5 ps at the estimate). Global route had no overflow;
detailed route 4,601, 583, 304, 13, 1 and 0 violations. The ECO rounds, each
on sign-off's extraction of the round before:

==========  ================  ================  ==============================================
round       before (SS / FF)  added             routed again
==========  ================  ================  ==============================================
eco         +1.2 / -19.3 ps   144 hold buffers, 277 nets
                              4 clock repeaters
eco2        +23.6 / +2.0 ps   19 hold buffers   37 nets
eco3        +23.5 / +9.4 ps   3 hold buffers    6 nets
==========  ================  ================  ==============================================

The first round's clock repeaters (its rule for clock-buffer inputs over
120 ps at SS) went on four branch nets; ``eco_clock17180`` on
``clknet_2_2__leaf_clk_regs`` took 11 leaf buffers. None of the rounds
gave a late port register a leaf of its own: their list of port registers
left the scan chain ports out.

Second build s08b
-----------------

``scripts/compare_builds.sh`` wrote each stage database of both builds as
DEF, took the checkout path out and compared them line for line::

   EQUAL acl_lookup/base/3_place.odb (87478 lines)
   EQUAL acl_lookup/base/4_cts.odb (92704 lines)
   EQUAL acl_lookup/base/5_route.odb (507104 lines)
   EQUAL acl_lookup/base/6_final.odb (503168 lines)
   EQUAL acl_lookup/eco/6_final.odb (503319 lines)
   EQUAL acl_lookup/eco2/6_final.odb (503418 lines)
   EQUAL daman_acl/base/2_floorplan.odb (282745 lines)
   EQUAL daman_acl/base/3_place.odb (296222 lines)
   EQUAL daman_acl/base/4_cts.odb (308024 lines)
   EQUAL daman_acl/base/5_1_grt.odb (318822 lines)

The partition's abstract (LEF, the three Liberty views and the insertion
table) was equal byte for byte. So the partition is the same to its final
database under 7 or 15 CPUs, two checkout paths and another environment,
and the top is the same through its global route.

The top's detailed route of s08b started when s08's third ECO round had
written its database (12:03), beside s08's sign-off. It was killed by the
kernel's OOM killer at 27.6 GB, 20 minutes in (s08b's processes were set
first in line for it, so s08's run went on). s08b's top was therefore not
built past its global route, and its final database was not compared. It
needs the machine to itself for the top's route (about 30 GB a round).

Sign-off of the top with ``--record``::

   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.061333 ns (at most 0.044444), u_regs.range_low[220]$_SDFFE_PN1P_/CLK at 0.5182, mean 0.4568; 1 of 392 port registers over
           fail port_skew/func/TT/clk: 0.045561 ns (at most 0.044444), u_regs.range_low[220]$_SDFFE_PN1P_/CLK at 0.4016, mean 0.3561; 1 of 392 port registers over
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL daman_acl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +27.2 ps (SS), hold +11.8 ps at SS, +13.7
ps at TT and +8.6 ps at FF, worst data slew 255.6 ps, clock slew at most
52.9 ps, clk port skew 37.3 ps at FF, IR drop 0.753%, DRC on the sampled
windows, LVS, structure, equivalence and crossings. The run wrote its
figures to ``runs/signoff.csv`` as the new record of both levels.

``u_regs.range_low[220]`` is the first flop of scan chain 1: sign-off
counts it as a port register because ``scan_in[1]`` reaches its SI pin.
Its clock comes through ``eco_clock17180`` (35.0 ps) and
``clkbuf_leaf_24_clk_regs`` (77.2 ps), 518.2 ps at its pin at SS against
the mean of 456.8 ps in sign-off's reading. The tree's port balance and the ECO
rounds' leaf for late port registers both skip every port named
``scan_*``, so neither looked at it (the flow balanced 388 port registers,
sign-off counts 392). After this run both take in the ``scan_in`` and
``scan_out`` ports (commit c3995e1), and the item stands in
``signoff/pending`` until a build with that change.

The top's size moved: 25,506 cells and 3,445.2 um2 of cell area, against
s05's 22,981 cells and 3,110.9 um2 (+10.7% area; 348 of the new cells are
spares). ``scripts/hold_census.tcl`` on both final databases counts 9,157
hold buffers against 7,577:

==========================  =====  =====
path through the buffers     s05    s08
==========================  =====  =====
register to logic and SI     4,295  5,244
register to SI               1,795  1,878
logic to register D            600    938
register to logic              201    409
header inputs to register D    516    507
partition hit to register D     89     33
others                          81    148
==========================  =====  =====

Most of the growth is on scan links and register-to-logic paths, which the
derived branch targets, the bounded partition crossings and the ECO
rounds' 166 hold buffers all touch; which of these made it was not traced.

Own checks
----------

``make checks`` on s08's build: scan shift passed at both levels (4 chains
and 1,050 flops in the partition, 20 chains and 7,664 flops at the top,
the spares listed as left out), four-state simulation passed, and flat
timing passed in all four sessions (func setup +27.4 ps at SS, hold
+8.6 ps at FF; shift setup +4,448.6 ps, hold +8.6 ps; 0 of 1,714 leaf pins
over the slew limit across the partition pins). The targets check failed
two of 53::

   FAIL skew/slow/u_lookup1/hit: -71.9 ps between launch and capture registers, at most 44.4
   FAIL skew/slow/u_lookup3/hit: -63.0 ps between launch and capture registers, at most 44.4
   targets: 51 passed, 2 failed

u_lookup1's 24 top hit registers are clocked at 427.4 ps at SS (426.4 to
427.9), 30 ps before the other copies' (467.6 to 468.7), where the tree
stage had built that crossing at -13.9 ps on the placement's estimate. At
FF every crossing is within 28.2 ps. The tree stage's estimates and the
routed skews now differ by up to 58 ps. The clock path of one of those registers, ``u_merge.prio[20]``, on the
flow's SDC at SS with sign-off's extraction of each layout: on the routed
base layout its leaf ``clkbuf_leaf_13__09576_`` took 67.2 ps; after the
ECO rounds 50.1 ps, since the first round's clock repeater on its branch
net ``clknet_1_0_0__09576_`` took three of that net's loads away. So the
repeater rule accounts for about 17 ps of the move, and the rest lies
between the tree stage's estimate and the routed base layout; neither part
was traced further.

Flat timing's clock reference is the top's own 3,378 registers on clk,
with a mean clock arrival of 420.2 ps at SS and 280.6 ps at FF: the
insertion that the chip balances to. The share of the period spent
outside each partition port group, against the budgets:

==========  ===========  ===========  ===========  ===========  ======
group       u_lookup0    u_lookup1    u_lookup2    u_lookup3    budget
==========  ===========  ===========  ===========  ===========  ======
key_in      0.517        0.499        0.478        0.524        0.55
cfg_in      0.373        0.366        0.536        0.492        0.50
reset_in    0.355        0.339        0.299        0.325        0.35
hit_out     0.337        0.306        0.262        0.282        0.35
==========  ===========  ===========  ===========  ===========  ======

u_lookup2's configuration inputs (0.536 of 0.50) and u_lookup0's reset
input (0.355 of 0.35) spend more than their budgets on this layout,
although the top's flow bounds its side of those crossings; flat timing
still meets setup across every crossing (worst port slack 192.6 ps at SS,
37.4 ps at FF).

Result
------

``make signoff`` exited 2 after 5 h 1 min: partition SIGNOFF PASS, top
SIGNOFF FAIL on its clk port skew, and ``make checks`` failed the two hit
crossings at SS. Release 1.2 is not named on this build.

Pictures
--------

.. image:: images/s08_daman_acl_route.png

The top as routed after its ECO rounds (``make daman_acl-route-image`` on
s08's build): the four partitions' abstracts beside the spine, the action
SRAM in the spine's north half and the two VLAN SRAMs in its south half.

.. image:: images/s08_acl_lookup_route.png

The partition as routed after its second ECO round (``make
acl_lookup-route-image``).
