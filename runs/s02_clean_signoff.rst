s02: make signoff from a clean checkout, with the ECO stages
============================================================

``make signoff`` ran once on a fresh clone of commit aa864c5 with an empty
build folder and an empty HOME, at the pinned 8 threads: the partition from
synthesis to GDS, sign-off's extraction of it and the ECO stage on it, its
abstract, the top the same way, the sign-off command at each level, then the
own checks. It started at 01:25 and reached the end of the top's sign-off
run at 05:03 (218 minutes; the top's DRC alone took 43 minutes of it). The
clone lies outside the project's folder tree, so the ``lock`` check had no
locked files to compare and reads N/A in these two runs; the recording run
of the partition below ran from a checkout beside the locked limits, where
it passes.

Stage times (wall clock)::

   partition  synthesis to GDS       01:25 - 02:14
              extraction, ECO, GDS   02:14 - 02:34 (ECO's detailed route 14 min)
   top        synthesis to GDS       02:34 - 03:29 (detailed route 29 min, 26.2 GB)
              extraction, ECO, GDS   03:29 - 04:10 (ECO's detailed route 25 min, 27.7 GB)
   sign-off   partition              04:10 - 04:20
              top                    04:20 - 05:03

Partition
---------

The partition's base layout is the same as s01's (setup +15.33 ps, hold
+20.18 ps and the same four slews in the ECO stage's first report), so
the flow repeats exactly from a clean checkout. The ECO stage then mended
the slews::

   ECO before setup_wns 15.33
   ECO before hold_wns 20.18
   wire8468/A   395.16 ps   -> buffer at 116.32 161.46 um
   hold8677/A   394.76 ps   -> driver _07253_ INVx6 -> INVx8
   place5355/A  368.69 ps   -> repair_design (6 buffers in 9 nets)
   place4911/A  324.80 ps   -> driver hold8753 BUFx2 -> BUFx3
   ECO cells new, resized or moved: 9; removed: 0; nets to route again: 17
   [INFO DRT-0199]   Number of violations = 0.
   ECO after setup_wns 14.93

Sign-off on the eco variant::

   SIGNOFF PASS acl_lookup: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults
   slack        setup +14.9 ps (SS), hold +18.4 ps (FF)
   electrical   13 of 13 pass (the four slews of s01 are gone)
   record       17 of 17 within 2% of s01's recorded figures
   drc          0 beyond the stock rules on 69 of 345 windows
   ir 0.338% (limit 0.4%), power 81.9 mW

A second whole run with ``--record``, from a checkout that holds the
locked limits, also ended ``SIGNOFF PASS acl_lookup: 28 passed`` with
``lock`` passing (2 of 2), and wrote the partition's figures to
runs/signoff.csv.

The repair's ``repair_design`` used one HB1xp67 delay cell (load_slew9144),
a cell that the flow's cell policy bars; the ECO script did not apply the
policy. It is a legal library cell and sign-off passes with it; the script
now applies the policy (see t13), so a new clean run will choose another
cell there.

Top
---

The top was built on the eco partition's abstract. The clock tree's
partition branches, with the trims calibrated on s01's flat timing::

   u_lookup0 clocked at 408.5 ps against 408.8 ps, 12 delay buffers
   u_lookup1 clocked at 376.8 ps against 376.8 ps, 10 delay buffers
   u_lookup2 clocked at 374.3 ps against 374.8 ps, 1 delay buffer
   u_lookup3 clocked at 372.8 ps against 361.8 ps, 1 delay buffer

u_lookup3 again lands 11 ps after its target, one delay buffer being the
least that its branch takes. Global route: setup +14.2 ps, hold +20.0 ps.
The routed base layout on sign-off's parasitics, then the ECO stage::

   ECO before setup_wns 19.03
   ECO before hold_wns -7.43
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   ECO cells new, resized or moved: 32; removed: 0; nets to route again: 63
   [INFO DRT-0199]   Number of violations = 0.

Sign-off on the eco variant::

   SIGNOFF FAIL daman_acl (not signed off): 26 passed; failed: slack,
                clocks, record; not applicable: lock, frozen, antenna,
                rebuilt, faults
   slack    fail setup/func/SS: -0.000546 ns, in_hdr[176] to
                 header_rank[176]$_DFFE_PP_/D; 1 of 7789 endpoints
            fail hold/func/FF and hold/shift/FF: -0.000961 ns, scan_in[2]
                 to out_hdr[177]$_DFFE_PP_/SI; 1 of 7740 endpoints
            hold +10.5 ps at SS, +5.3 ps at TT
   clocks   fail port_skew/func/SS/clk: 0.063719 ns (at most 0.044444),
                 out_valid$_SDFF_PN0_/CLK at 0.5756, mean 0.5119; 1 of 392
                 port registers over (TT 54.8 ps, FF 50.4 ps)
            clock slew 42.1 ps at most (limit 60 ps)
   record   fail cell_area_um2 3308.2 (recorded 3087.7), setup_slack_ns,
                 wire_length_um 341,101 (recorded 327,070)
   levels   pass (the partition's run of the same build says PASS)
   drc      0 beyond the stock rules on 442 of 2,208 windows
   ir 0.699% (limit 1.6%), power 355.1 mW

Causes, read from the sign-off reports and an own timing session on the
signed layout:

- Setup, in_hdr[176]: the ECO's hold repair put an HB4xp67 delay cell
  (152 ps at SS) on this input, one of 32 such cells, all of a kind the
  flow bars. The ECO timed the inputs on the SDC that the flow wrote,
  which counts the header budget from header_rank[1646] (543.6 ps at SS);
  sign-off chooses the register nearest the mean again on the extracted
  layout, header_rank[1710] (551.1 ps). The ECO read this path at +7.0 ps
  where sign-off reads -0.5 ps.
- Hold, scan_in[2]: the same difference in the input's reference; the ECO
  saw no miss there.
- Port skew, out_valid: the register tree's branch driver
  clkbuf_2_3__f_clk_regs, at y 99.6 um, feeds the five northern leaf
  buffers 100 to 125 um away on one wire: 176 to 200 ps of slew at their
  inputs, 61 ps of wire delay to clkbuf_leaf_7_clk_regs and 59 ps through
  it. out_valid hangs on that leaf. In s01 the same check read 27.6 ps;
  the new trims changed the tree's clustering above the leaves.
- Record: the figures are s01's, and the ECO stages and the new trims moved
  them.

Own checks
----------

::

   scan shift    partition: 4 chains pass (1,050 flops); top: 20 of 20
                 chains pass, all 7,664 scan flops shift through a chain;
                 a cut link still fails
   four-state    PASS (out_valid and the four hit_found known in all 5,444
                 samples after reset; traffic and APB pass)
   flat timing   func slow setup FAILS: -8.3 ps, in_hdr[176] to
                 header_rank[176]; func fast hold FAILS: -5.2 ps, scan_in[2]
                 to out_hdr[177]/SI; shift slow and shift fast pass; 0 of
                 1,717 pins on the nets through the partition pins over
                 320 ps; worst port slack 44.2 ps (SS), 35.4 ps (FF)
   targets       51 of 51 pass; every partition crossing within 44.4 ps:
                 at SS 20.6/-17.9 (u_lookup0 key/hit), -4.9/-1.1
                 (u_lookup1), -16.7/19.1 (u_lookup2), 1.0/-6.8 ps
                 (u_lookup3); at FF at most 35.4 ps (u_lookup1 hit)

The flat misses are the two header inputs that sign-off also reads as
misses. s01's flat miss on in_valid into the clock gate _18493_ is gone
(+0.6 ps flat after t13). The crossing skews show that the trims
calibrated on s01 carry over to this clean rebuild: all eight crossings
meet the bound at both corners (s01: three over). Chain 1's one-bit loss of
s01 is gone with the 10 ps flop output delay of the scan model.
``make signoff`` ended with ``make: *** [Makefile:51: signoff] Error 1``
at 05:11, as it must with the top's FAIL and the flat misses.

The ECO rounds that answer the top's three misses on this build are runs
t13 and t14.
