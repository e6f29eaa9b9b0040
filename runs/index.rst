Runs
====

Figures are from the flow's own reports at the stage named, slow corner for
setup, unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - acl_lookup
     - f51705f
     - synthesis, 8 ways
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 14,546 (889 cells)
     - r01_first_synthesis.rst
   * - p01a
     - acl_lookup
     - ef235b2
     - placement
     - -65.7
     - -259
     - not read
     - not routed
     - not routed
     - 18,388 (1,272 cells)
     - p01_partition_place.rst
   * - p01b
     - acl_lookup
     - 3e65ec2
     - placement
     - +27.2
     - 0
     - -8.85 (ideal clock)
     - not routed
     - not routed
     - 18,388 (1,272 cells)
     - p01_partition_place.rst
   * - p02a
     - acl_lookup
     - 78cbc40
     - clock tree
     - +8.3
     - 0
     - +0.05 (1,923 hold buffers)
     - not routed
     - not routed
     - 18,547
     - p02_macro_clock.rst
   * - p02b
     - acl_lookup
     - 6a4361f
     - global route
     - +0.8
     - 0
     - +10.0 at repair (1,545 hold buffers)
     - 0
     - DRT-0255, stopped
     - 18,739
     - p02_macro_clock.rst
   * - p03a
     - acl_lookup
     - 6a4361f
     - detailed route, stopped (DRT-0255)
     - +0.8 (global route)
     - 0
     - not read
     - 0
     - 52 pins without access
     - 18,739
     - p03_partition_route.rst
   * - p03b
     - acl_lookup
     - f1c84ea
     - GDS, signoff
     - -9.5 (signoff, func SS)
     - -9.5
     - -15.4 (signoff, FF, 17 ends)
     - 0
     - 0 (router and deck)
     - 18,695 (1,465 cells)
     - p03_partition_route.rst
   * - t01a
     - daman_acl
     - 1e72ecd
     - clock tree
     - -59.0
     - -329
     - -3.0
     - not routed
     - not routed
     - 2,720 std cells before repair (25,325 cells)
     - t01_top_clock.rst
   * - t01b
     - daman_acl
     - 1e72ecd
     - global route
     - -77.8
     - -368
     - +12.9
     - 0
     - not routed
     - 3,193 std cells (31,655 cells)
     - t01_top_clock.rst
   * - t02
     - daman_acl
     - f41ec7a
     - global route
     - +5.9
     - 0
     - +10.6
     - 0
     - not routed
     - 3,071 std cells (30,693 cells)
     - t02_top_routed_abstract.rst
   * - t03
     - daman_acl
     - f41ec7a
     - detailed route, stopped in pass 2
     - not read
     - not read
     - not read
     - 0
     - 2,428 (router, pass 2)
     - 3,071 std cells (30,693 cells)
     - t03_top_detail_route.rst
   * - p04a
     - acl_lookup
     - f017bca (M5 at 2.7 um)
     - global route, stopped
     - not read
     - not read
     - -151 at macro pins before repair
     - 20 extra iterations to clear
     - not routed
     - 14,976 cells after hold repair
     - p04_partition_margins.rst
   * - p04b
     - acl_lookup
     - f017bca
     - GDS, signoff
     - +22.0 (signoff, func SS)
     - 0
     - +15.4 (signoff, FF)
     - 0
     - 0 (router and deck)
     - 1,588 std cells (12,406 cells)
     - p04_partition_margins.rst
   * - p04c-e
     - acl_lookup
     - 6e3da11
     - ECO on p04b
     - -79.9 (p04d, flow extraction)
     - -376
     - +9.9 (p04d)
     - not applicable
     - 379,244 in pass 1 (p04c, p04e), 0 (p04d)
     - 9 buffers added
     - p04_partition_margins.rst
   * - t04a
     - daman_acl
     - f017bca
     - GDS, signoff
     - +27.1 (signoff, SS)
     - 0
     - -20.2 (signoff, FF, 19 ends)
     - 0
     - 0 (router)
     - 2,845 std cells (20,424 cells)
     - t04_top_routed.rst
   * - t04b
     - daman_acl
     - 6e3da11
     - ECO on t04a
     - -279 (flow extraction)
     - not read
     - -1.1
     - not applicable
     - 0 (router)
     - 211 cells added or resized
     - t04_top_routed.rst
   * - t05a
     - daman_acl
     - 43d443b (hold margin 40)
     - clock tree, stopped (RSZ-0060)
     - not read
     - not read
     - 10,196 hold buffers, limit reached
     - not routed
     - not routed
     - not read
     - t05_top_hold.rst
   * - t05b
     - daman_acl
     - 43d443b
     - GDS, signoff without drc
     - +23.6 (signoff, SS)
     - 0
     - -14.2 (signoff, FF, 7 ends)
     - 0
     - 0 (router and deck, 442 windows)
     - 2,959 std cells (21,812 cells)
     - t05_top_hold.rst
   * - c01
     - both
     - 43d443b
     - own checks on p04b and t05b
     - +24.0 (flat, func slow)
     - 0
     - -42.5 (flat, func fast)
     - not applicable
     - not applicable
     - not applicable
     - c01_own_checks.rst
   * - c02
     - both
     - cc55e40
     - flat timing port shares on p04b and t05b; rebudget
     - +24.0 (flat, func slow)
     - 0
     - not read
     - not applicable
     - not applicable
     - not applicable
     - c02_rebudget.rst
   * - p05a
     - acl_lookup
     - 4219e75
     - global route, stopped (nets over 50 um buffered)
     - -97.1
     - not read
     - +21.6
     - 0
     - not routed
     - +2.8% cells area
     - p05_partition_rebudget.rst
   * - p05b
     - acl_lookup
     - 17959b5
     - global route, stopped (slew repair after hold repair)
     - -18.6
     - not read
     - +18.8
     - 0
     - not routed
     - not read
     - p05_partition_rebudget.rst
   * - p05c
     - acl_lookup
     - b3ed278
     - global route, stopped (flow on the rebudget)
     - -299.7
     - -3,008
     - not read
     - 0
     - not routed
     - not read
     - p05_partition_rebudget.rst
   * - t06a
     - daman_acl
     - 4219e75
     - global route on t05b's placement (trial)
     - +10.0
     - 0
     - +20.0
     - 0
     - not routed
     - not read
     - t06_top_trims.rst
   * - p05
     - acl_lookup
     - ccf0319
     - sign-off of p04b's layout on the rebudget and the partition bench
     - +22.0 (signoff, SS)
     - 0
     - +15.4 (signoff, FF)
     - 0
     - 0 beyond the stock rules
     - 1,587.6 std cells
     - p05_partition_rebudget.rst
   * - t06b
     - daman_acl
     - ccf0319
     - GDS, signoff without drc (drc in its own run)
     - +34.5 (signoff, SS)
     - 0
     - +5.8 (signoff, FF)
     - 0
     - 0 (router; deck on 442 windows, none beyond the stock rules)
     - 3,003.5 std cells
     - t06_top_trims.rst
   * - c03
     - both
     - ccf0319
     - own checks on p05 and t06b
     - +14.3 (flat, func slow)
     - 0
     - -16.1 (flat, func fast)
     - not applicable
     - not applicable
     - not applicable
     - c03_own_checks.rst
   * - t07
     - daman_acl
     - fdfe000 with 60 ps in flow.sdc
     - GDS, signoff without drc (not adopted)
     - +21.3 (signoff, SS)
     - 0
     - +4.8 (signoff); -11.5 (flat, func fast)
     - 0
     - 0 (router); deck not run
     - 3,032.6 std cells
     - t06_top_trims.rst
   * - p06
     - acl_lookup
     - 7811467 with M5 offset 2.93 um
     - global route, stopped in hold repair
     - -76.2 (global route, after repair)
     - -752.8
     - -143.9 (before repair)
     - 21 extra iterations
     - not routed
     - not read
     - p06_partition_straps.rst
   * - c04
     - both
     - 356ceb5
     - own checks on p05 and t06b, nets through the partition pins joined
     - +10.2 (flat, func slow)
     - 0
     - +5.8 (flat, func fast)
     - not applicable
     - not applicable
     - not applicable
     - c04_flat_joined_nets.rst
   * - p07
     - acl_lookup
     - d1882a0 with halo and trunk ladders
     - global route, stopped
     - -282.3 (global route)
     - not read
     - not read
     - 21 extra iterations
     - not routed
     - not read
     - p07_partition_ladders.rst
   * - p08a
     - acl_lookup
     - d1882a0 without ladders
     - global route
     - +16.5 (global route)
     - 0
     - not read
     - 15 extra iterations
     - not routed
     - not read
     - p07_partition_ladders.rst
   * - p08b
     - acl_lookup
     - d1882a0 with halo ladders
     - global route, stopped
     - -35.7 (after timing repair)
     - -773.2
     - not read
     - 19 extra iterations
     - not routed
     - not read
     - p07_partition_ladders.rst
   * - p08c
     - acl_lookup
     - 6d20718
     - GDS; sign-off FAIL (routing: 6 ladder shorts to macro obstructions)
     - +21.5 (sign-off, SS)
     - 0
     - +22.4 (sign-off, FF)
     - 27 extra iterations
     - 0 (router); 6 shorts (sign-off)
     - 18,822 (58%)
     - p07_partition_ladders.rst, p09_partition_ladder_trim.rst
   * - p09a
     - acl_lookup
     - e22c513 with ladders only over the rails (not committed) and design repair after the hold buffers at no margin
     - GDS, not signed
     - +9.4 (flow, routed)
     - 0
     - not read
     - 20 extra iterations
     - 0 (router)
     - not read
     - p09_partition_ladder_trim.rst
   * - p09b
     - acl_lookup
     - as p09a without the repair, 8 threads
     - global route
     - -186.1 (flow's clock period report)
     - not read
     - not read
     - 20 extra iterations
     - not routed
     - not read
     - p09_partition_ladder_trim.rst
   * - p08e
     - acl_lookup
     - 6e415c0 (p08c's detailed route, ladders cut at the macros)
     - GDS; sign-off OPEN (3 slews)
     - +21.5 (sign-off, SS)
     - 0
     - +22.4 (sign-off, FF)
     - 27 extra iterations
     - 0 (router and sign-off)
     - 18,822 (58%)
     - p09_partition_ladder_trim.rst
   * - t08
     - daman_acl
     - 6e415c0
     - GDS; sign-off PARTIAL (open: clocks port skew, levels; drc passes apart)
     - +26.5 (sign-off, SS)
     - 0
     - +0.3 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 144,216 (68%)
     - t08_top_pin_slews.rst
   * - t09
     - daman_acl
     - cc04a5b with a branch buffer for far leaf groups (not committed)
     - global route, stopped
     - +10.1 (global route, after repair)
     - 0
     - +20.0 (global route)
     - 0
     - not routed
     - not read
     - t08_top_pin_slews.rst
   * - c05
     - both
     - 6e415c0 with a72aa72's bad input
     - own checks on p08e and t08, slews across the partition pins
     - +6.1 (flat, func slow)
     - 0
     - +3.2 (flat, func fast)
     - not applicable
     - not applicable
     - not applicable
     - c05_flat_boundary_slews.rst
   * - t10
     - daman_acl
     - 0e51f19 with a port register balance after the tree (not committed)
     - global route; detailed route killed for memory
     - +8.3 (flow, global route)
     - 0
     - +20.0 (flow, global route)
     - 0
     - not routed
     - not read
     - t10_port_balance.rst
   * - t11
     - daman_acl
     - s01's routed top (0e51f19), ECO stage of 1c5559e
     - ECO on the routed database; GDS
     - +25.1 (sign-off, SS)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 144,027 (68%)
     - t11_top_eco.rst
   * - t12
     - daman_acl
     - s01's placed top (0e51f19) with a clock gate split (not committed)
     - global route
     - +10.3 (flow, global route)
     - 0
     - +17.6 (flow, global route)
     - 0
     - not routed
     - not read
     - t12_clock_gate_split.rst
   * - p10
     - acl_lookup
     - 7290d00 with the mended ECO stage (eco1 to eco3 on p08e)
     - ECO on the routed database, rerouting the touched nets
     - +22.3 (sign-off, SS)
     - 0
     - +19.2 (sign-off, FF)
     - not applicable
     - 0 (router)
     - not read
     - p10_partition_eco.rst
   * - s01
     - acl_lookup
     - 0e51f19 (make signoff from a clean checkout); 7290d00 for --record and --release
     - GDS; sign-off OPEN (open: 4 slews)
     - +15.3 (sign-off, SS)
     - 0
     - +20.3 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 18,822 (58%)
     - s01_clean_signoff.rst
   * - s01
     - daman_acl
     - 0e51f19 (make signoff from a clean checkout); 7290d00 for --record and --release
     - GDS; sign-off FAIL (hold -5.1 ps at SS; open: levels)
     - +28.8 (sign-off, SS)
     - 0
     - -5.1 (sign-off, SS)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 144,025 (68%)
     - s01_clean_signoff.rst
   * - s02
     - acl_lookup
     - aa864c5 (make signoff from a clean checkout)
     - GDS after the ECO stage; SIGNOFF PASS
     - +14.9 (sign-off, SS)
     - 0
     - +18.4 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 18,822 (58%)
     - s02_clean_signoff.rst
   * - s02
     - daman_acl
     - aa864c5 (make signoff from a clean checkout)
     - GDS after the ECO stage; SIGNOFF FAIL (slack, clocks, record)
     - -0.5 (sign-off, SS)
     - -0.5
     - -1.0 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 143,927 (68%)
     - s02_clean_signoff.rst
   * - t13
     - daman_acl
     - the commit of its record, on s02's build
     - second ECO round (eco2); SIGNOFF FAIL (clocks: port skew 61.4 ps)
     - +11.3 (sign-off, SS)
     - 0
     - +10.0 (sign-off, SS)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 143,933 (68%)
     - t13_top_eco_round2.rst
   * - t14
     - daman_acl
     - the commit of its record, on t13's layout
     - third ECO round (eco3); SIGNOFF FAIL (clocks: port skew 48.6 ps at SS)
     - +10.2 (sign-off, SS)
     - 0
     - +10.2 (sign-off, SS)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 143,933 (68%)
     - t14_top_port_leaf.rst
   * - t15
     - daman_acl
     - 6fab32f's flow, on s02's placement and partition
     - tree stage with the port balance, GDS, one ECO round; sign-off FAIL only on items of the trial's folder (the stale pending row, no partition run, record)
     - +36.6 (sign-off, SS)
     - 0
     - +8.1 (sign-off, SS)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 144,268 (68%)
     - t15_port_balance.rst
   * - s03
     - acl_lookup
     - 6fab32f (clean checkout; sign-off at a162bcb)
     - GDS after the ECO stage; SIGNOFF PASS (28)
     - +22.3 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 18,823 (58%)
     - s03_clean_signoff.rst
   * - s03
     - daman_acl
     - 6fab32f (clean checkout; sign-off at a162bcb)
     - GDS after three ECO rounds; SIGNOFF PASS (29)
     - +13.6 (sign-off, SS)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 144,163 (68%)
     - s03_clean_signoff.rst
   * - s04
     - acl_lookup
     - 09d0cb3 (make signoff from a clean checkout, with --record)
     - GDS after the ECO stage; SIGNOFF PASS (28); the same route as s03
     - +22.3 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 18,823 (58%)
     - s04_clean_signoff.rst
   * - s04
     - daman_acl
     - 09d0cb3 (make signoff from a clean checkout, with --record)
     - GDS after three ECO rounds (the third with nothing to mend); SIGNOFF PASS (29)
     - +9.3 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 144,158 (68%)
     - s04_clean_signoff.rst
   * - s05
     - acl_lookup
     - fcdec92 (make signoff from a clean checkout on a replaced machine)
     - GDS after the ECO stage; SIGNOFF PASS (29); s02's route, not s04's
     - +15.7 (sign-off, SS)
     - 0
     - +18.4 (sign-off, FF)
     - 0
     - 0 (router and sign-off)
     - 18,823 (58%)
     - s05_clean_rebuild.rst
   * - s05
     - daman_acl
     - fcdec92 (make signoff from a clean checkout on a replaced machine)
     - GDS after three ECO rounds; SIGNOFF FAIL on record alone (cell area 3.4% under s04's), then the run of record
     - +10.2 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on 442 windows
     - 144,048 (68%)
     - s05_clean_rebuild.rst
   * - s06
     - acl_lookup
     - 5e6bc8e (make signoff from a clean checkout on a third machine)
     - GDS after the ECO stage; SIGNOFF PASS (28); s03's route
     - +22.3 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - not printed
     - s06_third_machine.rst
   * - s06
     - daman_acl
     - 5e6bc8e (make signoff from a clean checkout on a third machine)
     - GDS after three ECO rounds; SIGNOFF FAIL on record alone (cell area 3.3% over s05's); make checks failed (flat setup -6.9 ps, u_lookup0 crossing skew 50.1 ps)
     - +15.3 (sign-off, SS); -6.9 (flat)
     - -14.1 (flat)
     - +10.0 (sign-off, FF)
     - 0
     - 0 beyond the stock rules on 442 windows
     - not printed (cell area 3,213.7)
     - s06_third_machine.rst
   * - d01
     - acl_lookup
     - 5e6bc8e, 7a86fbb, 7a6e948
     - first router pass, under one changed condition at a time
     - not timed
     - not timed
     - not timed
     - 0
     - 6,370 or 6,243 (first pass)
     - not read
     - d01_machine_dependence.rst
   * - t16
     - daman_acl
     - 011c2c9, e88e69e (on a partition after its clock tree)
     - clock tree, derived branch targets
     - +0.8 (flow, SS)
     - 0
     - +10.4 (flow)
     - not routed
     - not routed
     - not read
     - t16_branch_targets.rst
   * - p11a
     - acl_lookup
     - 53b1de3 (spares at the nearest free place, from s05's synthesis and floorplan)
     - global route
     - -271.1
     - -3,223
     - +25.0 (repair)
     - 0
     - not routed
     - 18,936 (58%)
     - p11_spare_cells.rst
   * - p11b
     - acl_lookup
     - b35dc0b (spares on the least covered place within 5 um)
     - global route
     - -197.3
     - -1,094
     - +25.0 (repair)
     - 0
     - not routed
     - 18,917 (58%)
     - p11_spare_cells.rst
   * - p11c
     - acl_lookup
     - 2eba912 (spares 10 um clear of the macros)
     - global route
     - +16.6
     - 0
     - +25.0 (repair)
     - 0
     - not routed
     - 18,857 (58%)
     - p11_spare_cells.rst
   * - t17
     - daman_acl
     - b35dc0b (spares; partition abstract from 3_place, as in CI)
     - clock tree; global route stops with GRT-0116 with or without spares
     - -55.8 (estimate)
     - not read
     - -98.4 (estimate)
     - not routed
     - not routed
     - 143,342 (68%)
     - p11_spare_cells.rst
   * - s07
     - acl_lookup
     - 7c86a49 (make signoff, no spares)
     - GDS after the ECO stage; s05's route
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 0 (router)
     - not read
     - s07_development_build.rst
   * - s07
     - daman_acl
     - 652a48b (from the partition's abstract, by hand)
     - GDS before the ECO rounds; flat timing and sign-off's timing checks on it
     - +17.8 (flat, SS); +33.5 (flow)
     - 0
     - -1.3 (sign-off, SS, one endpoint); +4.6 (flat, FF)
     - 0
     - 0 (router)
     - not read
     - s07_development_build.rst
   * - p12
     - acl_lookup
     - ef44267, ECO stage at 8cb4282 (spares)
     - GDS after the ECO stage (full reroute after DRT-1231); SIGNOFF FAIL on two slews (412 ps), one hold (-0.7 ps) and record
     - +29.2 (ECO's extraction)
     - 0
     - -0.7 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on the sampled windows
     - 1,628 (58.0%)
     - p12_partition_spares.rst
   * - p13b
     - acl_lookup
     - da87582 (ECO stage, on p12's routed database)
     - GDS after one ECO round with the DRT-1231 retry (one net rerouted again) and the old slew rule
     - +23.5 (ECO's extraction)
     - 0
     - -0.9 (ECO's extraction)
     - 0
     - 0 (router)
     - not read
     - p13_partition_eco_rounds.rst
   * - p13c
     - acl_lookup
     - da87582 (ECO rounds, on p12's routed database)
     - GDS after two ECO rounds; sign-off: 28 passed, failed record (s05's figures, before the spares)
     - +34.1 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on the sampled windows
     - 1,628.1
     - p13_partition_eco_rounds.rst
   * - s08
     - both
     - cb1594d
     - GDS after the ECO rounds (partition 2, top 3) and sign-off with --record; partition SIGNOFF PASS (and --release); top SIGNOFF FAIL on clk port skew (61.3 ps, first flop of scan chain 1); checks: targets fail two hit crossings (-71.9, -63.0 ps at SS)
     - partition +34.1, top +27.2 (sign-off, SS)
     - 0
     - partition +8.0, top +8.6 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on the sampled windows, LVS clean
     - partition 1,628.1; top 3,445.2
     - s08_release_1_2.rst
   * - s08b
     - both
     - cb1594d (7 CPUs, longer path, extra variable)
     - partition to its final database and abstract, top to global route (top route OOM-killed beside s08's sign-off); databases equal to s08's at every stage compared
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - s08_release_1_2.rst
   * - s09a
     - daman_acl
     - 592056d (top from its tree on s08's partition and placement)
     - first ECO round routed (crossing balance: 3 branch delay buffers out, 11 buffers in); second round stopped on a name taken by the first (dbInst_create NULL)
     - +26.2 before the first round (sign-off extraction, SS)
     - not read
     - -42.9 before the first round (sign-off extraction, FF)
     - 0
     - not read
     - not read
     - s09_top_crossings.rst
   * - s09
     - daman_acl
     - 43d99aa, 6543b4f (first and second ECO rounds; top from its tree on s08's partition and placement)
     - GDS after two ECO rounds (eco2); sign-off: 29 passed, failed only the stale pending row (clk port skew passed, 18.7 ps at SS); checks pass, targets 53 of 53 (worst crossing -36.1 ps)
     - +23.2 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules on the sampled windows, LVS clean
     - 3,455.5
     - s09_top_crossings.rst
   * - s10
     - acl_lookup, daman_acl
     - e5ca9f2 (clean make signoff --record, release 1.2's run of record)
     - both levels to GDS with three top ECO rounds; partition SIGNOFF PASS (--release 29, --record 28); top SIGNOFF PASS with --record (29) and --release (30, record 18 of 18), run on s10's build in the next session; make checks pass (targets 53 of 53, every crossing within 28.8 ps); make handoff passes; release 1.2
     - +30.3 (top sign-off); +30.0 (flat, SS)
     - 0
     - +9.0 (top sign-off, FF); +8.6 (flat, FF)
     - 0
     - 0 (router); DRC clean on the sampled windows at both levels
     - partition 1,628.1; top 3,452.5
     - s10_release_1_2.rst
   * - s10b
     - daman_acl
     - e5ca9f2 (second build: 12 of 15 CPUs, longer checkout path, other environment; partition copied from s10)
     - top through its base route, final report and extraction, equal to s10's at each stage; first ECO round equal to s10's log through its DRT-1231 stop, stopped there
     - not read
     - not read
     - not read
     - 0
     - 0 (router, base)
     - not read (equal databases)
     - s10b_second_build.rst
   * - e01
     - daman_acl (ECN ECO)
     - e5ca9f2's eco.mk and patch, on s10's top (eco3)
     - metal-only ECO routed clean (four spares, nine nets changed); sign-off FAIL on levels (no partition run on the patched RTL) and goals (47 nets rerouted, at most 9); 28 checks passed
     - +29.5 (ECO sign-off); changed inputs +355.4
     - 0
     - +10.0 (ECO sign-off, FF); changed inputs +51.7
     - 0
     - 0 (router); DRC clean on the sampled windows
     - 3,452.5 (no cell added)
     - e01_ecn_release13.rst
   * - b01
     - daman_acl (bench)
     - aa74257 (bench; RTL and layouts unchanged)
     - function checks only: bench reset exemptions narrowed to the interface specification; make test-function and make eco-ecn-function pass, faults 5 of 5 (the frozen bench catches 1 of 5); gatesim on the synthesized top 12 of 12 (final netlists not on this machine); seed sweep of 1,680 runs equal in verdict to the frozen bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - b01_bench_reset_checks.rst
