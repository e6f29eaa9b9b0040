t06: top with far-sink leaves, per-copy partition trims and hit-crossing hold margin
===================================================================================

Changes against t05 (flow/daman_acl):

- clock_leaves.tcl: registers more than 45 um from their leaf driver get a
  leaf buffer of their own, driven from the leaf driver's input net. In
  t05b's clock tree 64 clock pins lay over 40 um from their leaf driver, up
  to 88 um, and all eight pins over sign-off's 60 ps clock slew limit at TT
  were 80 um or more away.
- clock_branches.tcl: each partition's pin comes later than the top's
  register mean less the partition's insertion delay by a trim for its copy
  (u_lookup0 40, u_lookup1 35, u_lookup2 15, u_lookup3 8 ps at SS), from
  t05b's flat timing (run c01): there the west pair, whose branches are
  mostly delay buffers, ran 42 to 56 ps ahead of the spine's hit registers
  at FF, over the 44.4 ps skew bound.
- flow.sdc: the flow repairs the hit crossing (the registers behind the
  partitions' hit outputs) with 30 ps more hold uncertainty than the
  specification's 8 ps, since the partition's fast view, which carries one
  clock-to-output arc a pin (the latest), reads the hit outputs 17 ps
  (u_lookup0/hit_action[8]: 158.4 ps against 141 ps) and the whole path
  28 ps later than the partition's netlist.
- post_grt.tcl: design repair again after the hold buffers at global
  route, at a 35% slew margin, then timing repair again.

t06a: trial on t05b's placement, to global route
------------------------------------------------

The clock-tree and global-route stages were run again on t05b's placed
database in a variant of their own. The first try stopped in the tree stage:
the flow SDC's new section called all_fanout, which OpenROAD does not have
(get_fanout serves). Then::

   [INFO FLW-9255] 38 far clock sinks moved from 21 leaves to 26 leaf buffers of their own.
   [INFO FLW-9253] 6 delay buffers ahead of the register tree; mean register arrival 522.3 ps against 515.0 ps needed.
   [INFO FLW-9254] u_lookup0 clocked at 397.3 ps against 396.3 ps, 11 delay buffers, pin buffer BUFx8_ASAP7_75t_L.
   [INFO FLW-9254] u_lookup1 clocked at 391.5 ps against 391.3 ps, 11 delay buffers, pin buffer BUFx10_ASAP7_75t_L.
   [INFO FLW-9254] u_lookup2 clocked at 374.7 ps against 371.3 ps, 1 delay buffers, pin buffer BUFx12f_ASAP7_75t_L.
   [INFO FLW-9254] u_lookup3 clocked at 373.2 ps against 364.3 ps, 1 delay buffers, pin buffer BUFx12f_ASAP7_75t_L.

u_lookup3's branch is at its shortest (one delay buffer, the largest pin
buffer), so it comes 9 ps after its target. The tree stage's repair put in
7,002 hold buffers (6,739 in t05) and ended at setup +15.1 ps and hold
+11.1 ps. At global route, hold repair added 465 buffers; the hit crossing
read +21.9 to +30.7 ps of hold at FF against the flow's 38 ps of uncertainty
there (that is, +51.9 ps and more against the specification's 8 ps).

post_grt.tcl was tried with a length rule as well: buffering every net over
100 um put 1,126 buffers into 773 nets, most of them spine nets within their
limits, and setup at global route fell from +10.0 to +0.7 ps and hold to
+4.4 ps. At 300 um, with timing repair after it, 84 buffers went into 98
nets and 10 hold buffers followed: setup +10.0 ps, hold +20.0 ps. The length
rule was then dropped at both levels (run p05a).

The clock pins' slew read at most 69 ps at SS on global-route estimates
(header_rank[126], a BUFx24 leaf with 21 sinks within 35 um).

t06b: routed and signed off
---------------------------

Built on t06a's clock-tree database (t05b's placement with the current tree
scripts) with the committed global-route hook (no length rule): at global
route hold repair added 465 buffers, the hook found 99 slews at its 35%
margin and put 82 buffers into 97 nets, and timing repair after it 10 hold
buffers; setup +10.0 ps, hold +20.0 ps. Detailed routing (10 threads) ended
with 0 violations after three optimization passes in 24 minutes. The flow's
final report reads setup +33.6 ps and a worst hold of -6.8 ps at
u_merge.action[8], against the 38 ps of hold uncertainty that the flow puts
on the hit crossing (+23.2 ps against the specification's 8 ps).

Sign-off, every check but drc (``signoff run signoff/daman_acl.toml --only
... --record -j 8``)::

   SIGNOFF PARTIAL daman_acl (not signed off): 26 passed; open: electrical, levels; not run: drc
   slack    setup/func/SS +34.5 ps (in_hdr[152] to header_rank[152]); hold/func/FF +5.8 ps
            (u_regs.staging[31] to u_action_table.u_macro/wd_in[31]); hit crossing met
   clocks   slew/func/TT 52.6 ps (at most 60), header_rank[126]/CLK; 0 of 3,464 pins over
   electrical slew/func/SS: header_rank[152]/D 351.7 ps, header_rank[164]/D 328.2 ps
   ir       VDD 0.672%, VSS 0.622% (at most 1.6%)
   power    354.9 mW with each acl_lookup at the 81.9 mW of its own run
   levels   build/signoff/acl_lookup/report.json says OPEN

Before and after (t05b to t06b): setup +23.6 to +34.5 ps; hold at FF -14.2
to +5.8 ps; clock pins over 60 ps at TT 8 to 0 (worst 79.8 to 52.6 ps); data
pins over 320 ps at SS 1 to 2. The two data slews are 164 um nets, each from
one BUFx3 (place6294, place6299) to a header register, which the repair's
estimate kept inside its margin.

A first sign-off run of t06b overlapped the partition's own run: its power
(27.3 mW, the partitions left out) and level check read the partition's
folder while that run was writing it. It was run again after the partition's
run had ended; the figures above are from that second run.

DRC: ``signoff run signoff/daman_acl.toml --only drc -j 7`` on t06b's GDS,
in its own folder::

   PASS  drc          3 of 3 items passed
         note: the deck ran on 442 of the die's 2208 windows; --seed draws others
         note: 403497 markers lie in 18 rules that stock blocks break too, and are not judged

Image: runs/images/daman_acl_route.png (t06b).

t07: 60 ps of hit-crossing hold in the flow (not adopted)
---------------------------------------------------------

t06b's flat timing read -16.1 ps of hold at FF at the hit crossing (run
c03), so the flow's extra hold uncertainty there was raised from 30 to 60 ps
and the top built again from t05b's placement (variant t07, 8 threads for
the tree and routing stages). The tree stage inserted 7,353 hold buffers,
global route read setup +7.0 ps and hold +20.0 ps, detailed routing ended
with 0 violations, and the flow's final report read -23.6 ps at
u_merge.prio[8] against its 68 ps (+36.4 ps against the specification's 8).

Sign-off without drc: 26 passed, open electrical and levels; setup
+21.3 ps, hold +4.8 ps (SS) and +7.6 ps (FF), one data slew
(header_rank[164]/D, 321.6 ps), clock slew at most 53.7 ps at TT, IR 0.667%.
Own checks: targets 51 of 51; flat timing func slow +3.2 ps; func fast
**-11.5 ps** (TNS -40.4 ps), now in u_lookup0 alone
(u_lookup0/u_best.hit_prio[8] to u_merge.prio[8], which has no hold buffer:
the flow's views read that path 56 ps later than the netlists do).

Not adopted: its hold buffers on the other copies' hit paths lengthened the
time outside the partitions' hit outputs to 0.301 to 0.333 of the period,
over the rebudget's 0.30, and it still fails flat timing at FF. t06b stays
the top's layout, and the flow's margin stays at 30 ps. Mending the hit
crossing needs a fast view whose arcs are the earliest clock-to-output
(write_timing_model writes the latest) or hold repair on flat timing of the
routed top; neither was done.
