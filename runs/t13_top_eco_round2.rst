t13: second ECO round on the top of s02
========================================

The clean run s02 left the top with three sign-off misses after its first
ECO round: setup -0.5 ps at SS on in_hdr[176], hold -1.0 ps at FF on
scan_in[2] (both into header registers) and the clk port-register skew,
out_valid at 63.7 ps against 44.4 ps. t13 finds their causes, mends the ECO
stage and runs it a second time, as a new stage of the flow (``make
daman_acl-extract-eco daman_acl-eco2``, variant eco2), on s02's build.

Set-up
------

- Database: s02's eco variant of the top, timed on the parasitics that
  sign-off extracts from it (``signoff run -D variant=eco --only
  parasitics``).
- Flow and scripts as committed with this record, but for the
  port-register step of t14, which came later and is off without
  ECO_PORT_SKEW (t13 did not set it); margins setup 5 ps, hold 10 ps, slew
  5%, clock-buffer input slew 120 ps; 8 threads.
- The partition, its abstract and the top's base and eco variants are
  s02's, built at aa864c5.

Causes
------

- The ECO timed the top on the SDC that the flow had written into the
  database. Each port budget there counts from the register that lay
  nearest the mean clock arrival as the flow last saw it
  (header_rank[1646], 543.6 ps at SS); sign-off chooses that register again
  on the extracted layout (header_rank[1710], 551.1 ps). An own timing
  session on the signed layout with the written SDC read in_hdr[176] at
  +7.0 ps, where sign-off reads -0.5 ps. The same shift hid the hold miss
  on scan_in[2].
- The ECO applied no cell policy: its hold repair took 32 HB4xp67 delay
  cells (152 ps at SS on in_hdr[176]), which the flow bars.
- out_valid hangs on clkbuf_leaf_7_clk_regs. The register tree's branch
  driver clkbuf_2_3__f_clk_regs stands at y 99.6 um and feeds the five
  northern leaf buffers 100 to 125 um away on one wire (62 fF): 176 to
  200 ps of slew at their inputs, 61 ps of wire to leaf 7 and 59 ps
  through it.

Changes (flow/common/eco.tcl, flow/daman_acl/flow.mk)
-----------------------------------------------------

- The stage reads the flow's own SDC again after the sign-off parasitics,
  with the tree built, so that the port budgets count from the register
  that sign-off would choose. Removing the written port delays first
  (unset_input_delay) crashed OpenROAD in the arrival search
  (ORD-2018, ``Pin is not ITerm or BTerm``), so both sets stand and the
  worse of the two binds.
- ``set_dont_use`` with the flow's list.
- A clock net whose clock-buffer loads see more than ECO_CLOCK_SLEW at
  the slow corner gets a BUFx24 repeater for those loads, half way between
  the driver and their centre. The limit is 120 ps, above the 60 ps clock
  limit, so that the southern branches (61 to 92 ps), whose input
  registers already come early, stay as they are.
- The top's layout takes a second round on the first round's result
  (``daman_acl-extract-eco``, ``daman_acl-eco2``); sign-off, the own
  checks and the hand-off read eco2.

What the stage did
------------------

::

   ECO before setup_wns -1.64
   ECO before hold_wns -1.07
   ECO clock net clknet_2_3__leaf_clk_regs: repeater at 216.58 151.38 um for 6 loads
   ECO clock net clknet_1_0_0__09584_: repeater at 223.43 116.47 um for 4 loads
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 77 hold buffers.
   ECO cells new, resized or moved: 80; removed: 0; nets to route again: 154
   [INFO DRT-0199]   Number of violations = 286.
   [INFO DRT-0199]   Number of violations = 99.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after setup_wns 10.10
   ECO after hold_wns 8.63

The stage now reads setup -1.6 ps and hold -1.1 ps where sign-off read
-0.5 and -1.0: the two SDCs together are slightly more pessimistic than
sign-off, as intended. The 45 hold endpoints are mostly registers under
the two repeated branches, whose clocks now come earlier. Detailed route
took 24 minutes (peak 27.8 GB); the stage 33 minutes to GDS. 31 of the
first round's HB4xp67 cells remain in the layout.

Sign-off
--------

A whole run with ``--record`` (14 jobs) from a checkout beside the locked
limits, 26 minutes::

   SIGNOFF FAIL daman_acl (not signed off): 28 passed; failed: clocks;
                not applicable: frozen, antenna, rebuilt, faults, record
   slack    36 of 36 pass: setup +11.3 ps at SS (in_valid to the clock gate
            _18493_/ENA); hold +10.0 ps at SS, +12.7 ps at TT, +10.9 ps at
            FF (header_rank[382] to vlan_rank[89]/SI)
   clocks   fail port_skew/func/SS/clk: 0.06142 ns (at most 0.044444),
                 out_valid$_SDFF_PN0_/CLK at 0.5726, mean 0.5112
            fail port_skew/func/TT/clk: 0.047723 ns, out_valid at 0.4443,
                 mean 0.3966; FF 40.2 ps passes
   levels   pass; lock 2 of 2 pass
   drc      0 beyond the stock rules on 442 of 2,208 windows
   record   16 figures written to runs/signoff.csv
   ir 0.699% (limit 1.6%), power 355.0 mW, cell area 3,314.7 um2

Before and after (sign-off, the top):

.. list-table::
   :header-rows: 1

   * - 
     - s02 (eco)
     - t13 (eco2)
   * - setup, SS (ps)
     - -0.5
     - +11.3
   * - hold, SS / TT / FF (ps)
     - +10.5 / +5.3 / -1.0
     - +10.0 / +12.7 / +10.9
   * - port skew, SS / TT / FF (ps, limit 44.4)
     - 63.7 / 54.8 / 50.4
     - 61.4 / 47.7 / 40.2
   * - verdict
     - FAIL: slack, clocks, record
     - FAIL: clocks

The repeater gained only 3 ps at out_valid: the branch driver's output is
already at about the registers' mean arrival, and the repeater's own
delay (37 ps) takes back most of what the shorter wire and the sharper
slew give (leaf buffer 59 to 45 ps, wire 61 to 13 + 23 ps). The port skew
comes from the tree's shape, not from a slow wire: the root and the branch
drivers stand in the south, and every register in the north hangs about
100 um further down. It stays open in signoff/pending; the fix belongs to
the tree stage (a root or trunk at the spine centre with matched north and
south trunks), which needs a new clean run.

Own checks on eco2
------------------

The own checks ran on eco2 with t13's sign-off netlists and parasitics
(``make check-scan check-xprop check-flat-timing``, then ``make
check-targets`` once the sign-off run had ended)::

   scan shift    partition 4 chains, top 20 chains pass; all 7,664 scan
                 flops shift through a chain; a cut link still fails
   four-state    9 passed, 0 failed
   flat timing   func slow setup +0.6 ps, func fast hold +10.9 ps, shift
                 slow and fast pass; 0 of 1,717 pins on the nets through
                 the partition pins over 320 ps; worst port slack 43.9 ps
                 (SS) and 35.8 ps (FF)
   targets       51 passed, 0 failed

Flat setup is +0.6 ps: the flat reference takes the mean over the
partitions' registers too, so the header inputs count from a later point
than at sign-off (s01's record, t12).
