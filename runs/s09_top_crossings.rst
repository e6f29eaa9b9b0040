s09: the top again from its tree, with the crossing balance and the derived input bounds
========================================================================================

Run s09 rebuilds the top from its clock tree stage on s08's partition and
s08's top placement, to try three changes before the next clean release run:

- the scan chain ports in the tree's port balance and in the ECO rounds'
  leaf for late port registers (commit c3995e1, after s08);
- the ECO rounds balance each copy's key and hit crossings again on the
  routed layout (``flow/daman_acl/crossing_balance.tcl``, commits 592056d
  and 43d99aa);
- the flow bounds each partition input group by its budget less the
  launching registers' lead over the copy's registers, with the view's setup
  time added (``flow/daman_acl/flow.sdc``, commit 592056d).

It is a development run, not a run of record: the checkout ``/work/s09`` is a
clone of ``main``, its build folder was seeded with s08's partition (flow,
abstract and sign-off folders) and s08's top through its placement, all
files of the checkout were dated before those results so that the flow
began at the tree stage, and make ran ``daman_acl-layout``, then
``signoff-daman_acl`` and ``checks`` (12 threads). The partition is s08's,
which s08b showed to rebuild equal.

The tree stage
--------------

The branches were derived as in s08 (the same placement gave the same
figures), and the port balance now counted 392 port registers (s08: 388)::

   [INFO FLW-9260] Port registers balanced (2 own leaves, 2 delayed groups): 392 from -15.4 ps (header_rank\[177\]$_DFFE_PP_) to +9.4 ps (header_rank\[90\]$_DFFE_PP_) of the mean clock arrival (416.5 ps).

The input bounds, as the tree stage read them (SS, placement estimate)::

   Budget u_lookup0 cfg_in: launching registers up to 31.6 ps after the copy's registers; bound 412.9 ps
   Budget u_lookup2 cfg_in: launching registers up to 46.8 ps after the copy's registers; bound 397.6 ps
   Budget u_lookup3 cfg_in: launching registers up to 48.0 ps after the copy's registers; bound 396.4 ps

After the tree's repair the flow read setup -1.67 ps and hold -16.07 ps at
the estimate (s08: +1.25 and -16.07 ps); global route had no overflow, and
its repair ended at +0.49 ps setup.

First attempt: the second ECO round stopped
-------------------------------------------

The first round (commit 592056d) read, on sign-off's extraction of the base
layout::

   ECO crossings u_lookup0 before: key / hit 13.3 / -49.8 ps at SS, -10.3 / -20.8 ps at FF
   ECO crossings u_lookup1 before: key / hit 12.8 / -38.3 ps at SS, -11.2 / -2.1 ps at FF
   ECO crossings u_lookup2 before: key / hit 9.9 / -47.5 ps at SS, 8.5 / -40.2 ps at FF
   ECO crossings u_lookup3 before: key / hit 14.1 / -43.4 ps at SS, 11.4 / -27.9 ps at FF

and moved three branch delay buffers out and eleven delay buffers in (BUFx2,
ahead of the hit registers and at two branches' launch ends), for a
reading of 22.5 ps or less in every copy. Two faults showed in the second
round:

- It stopped on ``dbInst_create`` returning NULL: the new cells' names
  restarted at 0 in each round and met the first round's.
- On the extraction of the first round's layout the new BUFx2 ahead of 8
  and 16 hit registers took 41.7 and 47.9 ps at SS, where the first round,
  with no wire on their new nets, had read about 20 ps a stage. u_lookup0's
  hit crossing read +24.7 ps and u_lookup2's +46.0 ps at SS, overshot.
  And one hit register, ``u_merge.prio[35]``, is the end of a scan chain:
  two delay stages put it 68.2 ps after the mean at SS, and the round's
  leaf for late port registers took it back a stage.

Commit 43d99aa gives the new cells names that no round has used, gives each
new net a wire capacitance from its pins' box at the platform's clock wire
figure, puts BUFx4f ahead of the hit registers, leaves registers at a port
on their leaves, and lets a round remove an earlier round's hit delay
buffers where the hit registers come late. Its second round, tried alone on
the first round's layout (up to the moves, no routing), brought the worst
readings of the four copies from 27.8, 34.1, 46.0 and 18.9 ps to 20.8,
32.3, 17.1 and 18.9 ps. The top was then run again from its first ECO round
on the same base layout.

Second attempt
--------------

The first round on the same base layout, with commit 43d99aa, made the same
moves as before (its names and the hit buffers' master aside)::

   ECO crossings u_lookup0 after: key / hit -24.3 / -12.2 ps at SS, -30.5 / -0.5 ps at FF
   ECO crossings u_lookup1 after: key / hit -8.3 / -17.2 ps at SS, -22.5 / 9.2 ps at FF
   ECO crossings u_lookup2 after: key / hit 9.9 / -2.1 ps at SS, 8.5 / -18.0 ps at FF
   ECO crossings u_lookup3 after: key / hit 14.1 / -18.9 ps at SS, 11.4 / -15.7 ps at FF
   ECO crossings: 3 delay buffers removed, 7 added

Its detailed route stopped once on DRT-1231 (``header_rank[433]/SI``, a
net the round had not touched); the retry rerouted that net and finished.
Flat timing of the first round's layout (``scripts/flat_timing.tcl``, the
func sessions only, on sign-off's extraction of both levels) read::

   SS  u_lookup0 key -12.9 / hit 7.6    u_lookup1 4.4 / -45.6   u_lookup2 25.1 / 17.0   u_lookup3 29.5 / -43.7 ps
   FF  u_lookup0 key -33.4 / hit 31.0   u_lookup1 -25.5 / -0.6  u_lookup2 5.9 / 18.8   u_lookup3 8.8 / -19.4 ps

and the second round's reading of the same layout::

   ECO crossings u_lookup0 before: key / hit -24.6 / 18.9 ps at SS, -30.7 / 27.4 ps at FF
   ECO crossings u_lookup1 before: key / hit -8.0 / -34.0 ps at SS, -22.3 / -4.5 ps at FF
   ECO crossings u_lookup2 before: key / hit 9.5 / 33.6 ps at SS, 8.2 / 14.9 ps at FF
   ECO crossings u_lookup3 before: key / hit 13.8 / -27.7 ps at SS, 11.1 / -22.9 ps at FF

So the round's reading and flat timing differ by the same amount in each
copy, 11.7 to 16.0 ps at SS (flat timing reads the partition later) and 2.7
to 3.6 ps at FF (earlier). The insertion table, measured again on sign-off's
extraction of the partition instead of the flow's, gave the same 161.3 and
163.2 ps at SS, so the difference lies between the partition's view at the
top (its clk pin capacitance, an ideal clock at the pin when the insertion
is measured) and the partition's netlist behind the top's pin buffer; flat
timing read the top's pin buffers within 5 ps of the round. It was not
traced further.

Against the first round's own prediction, u_lookup0's hit crossing came
31 ps later (predicted -12.2, read +18.9 ps at SS); one of its hit
registers, ``u_merge.action[0]``, moved 2.4 ps, and the rest of the move
was not traced. The first round's clock repeater on
``clknet_1_0_0__09576_`` was read without its new net's wire: with the wire
estimate (commit 01c4def) the base layout's reading of u_lookup0 moved from
-49.8 to -45.2 ps, so it explains only 4.6 ps of the 31.

The second round (commit 6543b4f, the order of moves of 43d99aa)::

   ECO crossings u_lookup0: branch delay buffer clkbranch_u_lookup0_delay_eco_0 added
   ECO crossings u_lookup0: branch delay buffer clkbranch_u_lookup0_delay_eco_1 added
   ECO crossings u_lookup0 after: key / hit 11.6 / -17.3 ps at SS, -11.3 / 7.9 ps at FF
   ECO crossings u_lookup1: branch delay buffer clkbranch_u_lookup1_delay_7 removed (18.4 ps at SS, 9.9 ps at FF)
   ECO crossings u_lookup1 after: key / hit -27.0 / -15.0 ps at SS, -32.6 / 5.8 ps at FF
   ECO crossings u_lookup2: hit register delay buffer eco_hit_delay_4 removed
   ECO crossings u_lookup2: hit register delay buffer eco_hit_delay_5 removed
   ECO crossings u_lookup2 after: key / hit 9.5 / 10.7 ps at SS, 8.2 / 2.2 ps at FF
   ECO crossings u_lookup3 after: key / hit 13.8 / -11.3 ps at SS, 11.1 / -14.2 ps at FF
   ECO crossings: 3 delay buffers removed, 5 added

Commit 0e58189 changes the order of moves after this round was started: a
branch stage leaves first only while the key crossing reads positive at both
corners, since a stage out lowers the key skew as much as it raises the hit
skew. Tried alone on the first round's layout (moves only, no routing), it
gives u_lookup1 a hit delay buffer instead of another branch stage, for a
worst reading of 22.3 ps against 32.6 ps; on the base layout it delays the
hit registers of every copy (17 buffers, worst reading 16.5 ps). That order
has not been routed or signed off.

For time, s09 stops after its second round: sign-off and the own checks
read the eco2 variant (``signoff run signoff/daman_acl.toml -D
variant=eco2``, and ``TOP_FINAL`` set to eco2 for the checks), not the
eco3 variant that ``make signoff`` builds.

The second round's own reading before and after its moves is above; after
its repair and route the round read setup +6.4 ps and hold +8.0 ps on its
estimate of the new wires.

Sign-off of the eco2 variant (``-D variant=eco2``, 12 jobs, 35 min)::

   FAIL  clocks       16 of 17 items passed, 433 s
           fail pending/port_skew/func/*/clk: nothing fails under the pending row daman_acl:clocks:port_skew/func/*/clk: remove the row
   PASS  drc          3 of 3 items passed, 2112 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL daman_acl (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The one failure is the row that s08 left in ``signoff/pending`` for the clk
port skew: the item itself passed at every corner, 18.7 ps at SS, 13.0 ps at
TT and 10.5 ps at FF over 392 port registers (``u_regs.range_low[74]`` and
``out_hdr[164]`` the furthest). The row is removed after this run
(commit 6de801e). Other figures: setup +23.2 ps at SS (``in_valid`` to
``_18493_/ENA``), hold +10.0 ps at SS, +15.1 ps at TT, +9.1 ps at FF
(``out_hdr[191]`` to ``header_rank[1227]/SI``), worst data slew 283 ps, clock
slew 52.4 ps at TT, IR drop 0.786% (VDD) and 0.693% (VSS), DRC on the sampled
windows and LVS clean, and the record check passed against s08's figures:
3,455.5 um2 of cell area (s08 3,445.2), 25,553 placed standard cells of
which 348 are spares.

Own checks on the eco2 variant (``TOP_FINAL`` set to it, sign-off's
extraction of both levels):

- scan shift: 4 chains and 1,050 flops in the partition, 20 chains and
  7,664 flops at the top, all pass; four-state simulation passes;
- flat timing passes in all four sessions: func setup +22.6 ps at SS, hold
  +8.6 ps at FF, crossings' worst port slack 161.7 ps at SS and 29.4 ps at
  FF; clock reference 422.7 ps at SS and 282.5 ps at FF over the top's
  3,378 registers;
- targets: 53 passed, 0 failed.

Crossing skews, capture less launch (flat timing)::

   SS  u_lookup0 key 22.8 / hit -28.5   u_lookup1 -14.4 / -27.3   u_lookup2 24.4 / 1.9    u_lookup3 28.8 / -26.0 ps
   FF  u_lookup0 key -13.8 / hit 11.1   u_lookup1 -36.1 / 9.7     u_lookup2 5.3 / 10.4    u_lookup3 8.2 / -9.2 ps

The worst is u_lookup1's key crossing at FF, -36.1 ps against 44.4 ps,
after the second round took a second stage out of its branch.

Time outside the partition ports (flat timing, SS, share of the period)::

   group      u_lookup0  u_lookup1  u_lookup2  u_lookup3  budget
   key_in     0.503      0.551      0.443      0.489      0.55
   cfg_in     0.363      0.433      0.477      0.457      0.50
   reset_in   0.314      0.347      0.277      0.314      0.35
   hit_out    0.329      0.345      0.242      0.245      0.35

s08's two groups over budget (u_lookup2's configuration inputs, 0.536;
u_lookup0's reset, 0.355) are within them. u_lookup1's key inputs are
0.9 ps over: the branch stages taken out move that copy's registers
earlier, and the round's bound, counted on the partition's view, held the
inputs under a reading that differs from flat timing's as above.

Area
----

s08's top area grew 10.7% over s05's. Traced one step on the databases of
s05, s08 and s09 (``scripts/hold_census.tcl`` and two scratch scripts that
class each hold buffer by the leaf of the registers it feeds, and read the
registers' clock arrivals on the tree stage's database at the placement's
estimate):

=============================================  ======  ======  ======
figure                                          s05     s08     s09
=============================================  ======  ======  ======
hold buffers inserted at the tree stage         6,904   8,409   8,429
registers on far leaves                         20      107     107
hold buffers feeding far-leaf registers         25      329     321
hold buffers feeding other registers            6,745   8,288   8,207
register clock arrival, 5th to 95th percentile  49 ps   69 ps   not read
=============================================  ======  ======  ======

So most of the growth is hold repair at the tree stage on registers of the
ordinary leaves, with a wider spread of their clock arrivals, and about a
fifth of it on the registers that the far-leaf step moves. What widened
the spread between s05 and s08 was not traced.

Result
------

With the scan chain ports in the port register lists, the crossings
balanced in the ECO rounds and the derived input bounds, the top passed
every sign-off check on s08's partition (the failure was the stale pending
row) and every own check, after two ECO rounds. This is a development run
on a seeded build, so it names no release. Not run here: the third ECO
round, the top's ``--release`` run, the hand-off, and any build of the
order of moves and wire estimate of commits 01c4def and 0e58189 past the
moves.

Picture
-------

.. image:: images/s09_daman_acl_route.png

The top as routed after its second ECO round (``make daman_acl-route-image``
on s09's build with the eco2 variant).
