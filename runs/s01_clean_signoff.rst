s01: make signoff from a clean checkout, release 1.0
====================================================

``make signoff`` ran once on a fresh clone of commit 0e51f19 with an empty
build folder and an empty HOME, at the pinned 8 threads: the partition
from synthesis to GDS, its abstract, the top from synthesis to GDS, the
sign-off command at each level, then the own checks. It took 145.7 minutes
to the end of the top's sign-off run. The recipe of that commit stopped at
the top's SIGNOFF FAIL, so ``make checks`` ran at once after it in the same
build (10.7 minutes). Commit 7290d00 changes the recipe so that both levels
and the checks always run; it changes no file that the flow, the checks or
sign-off read, apart from the pending list and a comment in the top's
sign-off configuration. The runs with ``--record`` and ``--release`` below
ran on 7290d00 in the same build.

Partition
---------

The clean rebuild gives the same design area as p08c (18,822 um2, 58%) and
275,430 um of routed wire, with the same open nets::

   flow final report   setup +15.3 ps, hold +16.4 ps
   SIGNOFF OPEN acl_lookup: 27 passed; open: electrical
   slack        setup +15.3 ps (SS), hold +20.3 ps (FF)
   electrical   slew/func/SS: 4 pins over; worst wire8468/A 395.2 ps,
                hold8677/A 394.8 ps (at most 320 ps); 2 over at TT and FF
   ir           0.338% (limit 0.4%)
   power        81.9 mW

Setup is 6.2 ps below p08e (+21.5 ps), whose detailed route came from
p08c's run with the ladders trimmed afterwards: the clean flow trims them
in its own detailed-route hook, and the router's result differs slightly.

Top
---

::

   clock tree    u_lookup0 387.0 ps against 388.4 ps, u_lookup1 388.3 against
                 387.4, u_lookup2 374.3 against 367.4, u_lookup3 372.8
                 against 360.4 (placement parasitics)
   flow final report   setup +29.4 ps, hold -5.11 ps (action SRAM address)
   SIGNOFF FAIL daman_acl: 25 passed; failed: slack, clocks, record;
                open: levels
   slack        setup +28.8 ps; hold -5.1 ps at SS, 2 of 7,740 endpoints
                (u_merge.action[14] to u_action_table.u_macro/addr_in[3],
                and [13] to addr_in[2]); +0.3 ps at TT, +4.0 ps at FF
   clocks       port skew 27.6 ps (limit 44.4 ps): the pending row for it
                no longer matches a failure, which sign-off reports as a
                failure of its own until the row is removed (7290d00)
   record       cell area 3,087.7 against 3,278.2 recorded from t08, wire
                length 327,070 against 340,570 um: renewed by the --record
                run below
   drc          0 beyond the rules that stock blocks break, on 442 of the
                die's 2,208 windows (the deck's sampling)
   ir           0.654% (limit 1.6%); power 354.9 mW

The top was built on the clean partition's abstract, whose clock-to-output
and pin figures differ slightly from p08e's, and its placement came out
different from t08's. The register tree now meets the port skew limit
(27.6 ps against t08's 56.1 ps), while two action SRAM address inputs
miss hold at SS by up to 5.1 ps. The flow's own final report reads the
same -5.11 ps, so the miss arises between the repair at global route
(20 ps of margin) and the extracted layout. These paths end at an SRAM
with a typical view only, so sign-off marks them as estimates.

Own checks
----------

::

   scan shift    partition: 4 chains pass (1,050 flops); top: 19 of 20
                 chains pass, chain 1 FAILS (pattern out after 1,125 flops,
                 1,126 traced), 7,663 of 7,664 flops shift through a chain
   four-state    PASS (out_valid and the four hit_found known in all 5,444
                 samples after reset; traffic and APB pass)
   flat timing   func slow setup FAILS: -12.9 ps, in_valid to the clock
                 gate _18493_ (the gate's clock at 243 ps against an input
                 delay from the 551 ps mean); func fast hold +4.0 ps;
                 shift slow, shift fast pass; 0 of 1,730 pins on the nets
                 through the partition pins over 320 ps
   targets       48 of 51 pass; FAIL skew/slow/u_lookup1/key 56.4 ps,
                 skew/slow/u_lookup1/hit -68.1 ps, skew/slow/u_lookup3/hit
                 -48.9 ps (limit 44.4 ps)

The crossing skews show what the hand-set branch trims are worth: set from
t05b's and t06b's flat timing, they do not carry over to a new placement
of the top. u_lookup2 and u_lookup3 also came out 7 and 12 ps late against
their targets at the clock tree, since a delay buffer (about 25 ps) is
coarser than the pin buffer's range. The scan chain miss has not been
traced to its link; the same check passed on t08 (c05). Neither sign-off
run times a hold miss in shift mode at FF or TT, so the simulation's
zero-delay model of the clock tree may drop a bit where the tree's depth
changes along the chain; this is not shown and stays a listed miss.

Release runs
------------

``signoff run --record`` at both levels renewed runs/signoff.csv from this
build (with 7290d00's pending list both levels end SIGNOFF OPEN); ``signoff run --release`` applies the release bars, under which an
open item fails. Results are given in the table below.

.. list-table::
   :header-rows: 1

   * - run
     - partition
     - top
   * - make signoff (0e51f19)
     - SIGNOFF OPEN, 27 pass
     - SIGNOFF FAIL, 25 pass
   * - --record (7290d00)
     - SIGNOFF OPEN, 26 pass, record written
     - SIGNOFF OPEN, 26 pass; open: slack (hold at SS), levels; record written
   * - --release (7290d00)
     - SIGNOFF FAIL, 27 pass; failed: electrical (the four slews)
     - SIGNOFF FAIL, 26 pass; failed: slack (hold at SS), levels, record (run beside the --record run, before it had written the top's figures)

Hand-off
--------

``make handoff`` built the views from this build in 2.1 minutes and its
check passed: 22 files, among them the partition's GDS (29.1 MB), its
abstract LEF and three Liberty views, the top's assembled GDS (80.8 MB),
its abstract LEF (13.7 MB, the power grid in the supply pins), three
Liberty views written one corner a session, both netlists, sign-off's
SPEF at SS, TT and FF (one file each level, since ASAP7 has one set of
extraction rules) and plain SDC for the func and shift modes. The SRAM
cells are empty in both GDS files; the kit has no layout for them. The
summary names the build as 7290d00 with uncommitted changes, which are the
partition's renewed runs/signoff.csv.
