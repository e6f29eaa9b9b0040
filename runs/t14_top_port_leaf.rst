t14: third ECO round on the top, a leaf of its own for late port registers
==========================================================================

After t13 the top's only sign-off miss is the clk port-register skew:
out_valid's register is clocked 61.4 ps after the mean register arrival at
SS and 47.7 ps at TT, against 44.4 ps (40.2 ps at FF passes). t13 showed
that a repeater on the long branch gains only 3 ps. t14 takes the register
off its leaf instead.

Cause, read on t13's signed layout
----------------------------------

out_valid hangs on clkbuf_leaf_7_clk_regs, which t13's repeater
eco_clock16034 now feeds. In an own timing session at SS, the repeater's
output reaches 542.5 ps, its wire to the leaf buffer adds 23.2 ps (76.5 ps
of slew there) and the leaf buffer 44.7 ps, so that the register's clock
comes 68 ps after the repeater. A leaf buffer of its own beside the
register, fed from the repeater's net, leaves out the leaf buffer with its
slow input and most of that wire.

Change (flow/common/eco.tcl)
----------------------------

With ECO_PORT_SKEW set (40 ps at the top), a register at a clk data port
(fed from an input or feeding an output through logic alone; clocks,
resets and scan ports left out, since scan_en reaches every scan flop)
whose clock comes more than that after the mean register arrival at SS
(sign-off's own ``mean_clock_arrival``) gets a BUFx6f leaf buffer of its
own at its place, fed from the net above its leaf buffer. The leaf net that
loses the register is routed again too.

Four tries stopped before routing, each on a fault of the new step:

- ``all_fanout`` is no OpenROAD command (``get_fanout`` is).
- The timer's names escape the brackets of bus registers, so
  ``findITerm`` on them found nothing: the step now goes from the timer's
  instance to the database's.
- With every input counted as a port, scan_en made every scan flop a port
  register: 69 registers got a leaf of their own. Stopped and narrowed to
  data ports.
- Global route gave no guide to clknet_leaf_5_clk_regs, a net that had only
  lost a pin: it takes such a net as routed. One of the net's sinks is now
  disconnected and connected again, which it takes as a change.

What the stage did
------------------

::

   ECO before setup_wns 10.56
   ECO before hold_wns 10.05
   ECO port register out_valid$_SDFF_PN0_: 61.4 ps after the mean at SS; own leaf buffer
       eco_port_leaf_0 from eco_clock16034 (was on clknet_leaf_7_clk_regs)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   ECO cells new, resized or moved: 1; removed: 0; nets to route again: 3
   [INFO DRT-0199]   Number of violations = 91.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after setup_wns 9.82
   ECO after hold_wns 8.56

The stage took 35 minutes to GDS (detailed route 24 minutes at 8
threads). The router went through the whole die, as in every round, for
one new cell and three nets.

Sign-off
--------

A whole run with ``--record`` (14 jobs) from a checkout beside the locked
limits, with no pending row::

   SIGNOFF FAIL daman_acl (not signed off): 28 passed; failed: clocks;
                not applicable: frozen, antenna, rebuilt, faults, record
   clocks   fail port_skew/func/SS/clk: 0.048612 ns (at most 0.044444),
                 out_valid$_SDFF_PN0_/CLK at 0.5604, mean 0.5118; 1 of 392
                 port registers over; TT and FF pass
   slack    36 of 36 pass: setup +10.2 ps at SS (in_valid to _18493_/ENA);
            hold +10.2 ps at SS, +12.8 ps at TT, +10.7 ps at FF
   levels   pass; lock 2 of 2 pass; drc 0 beyond the stock rules on 442
            of 2,208 windows; record: 16 figures written
   ir 0.699% (limit 1.6%), power 355.1 mW, cell area 3,314.9 um2

.. list-table::
   :header-rows: 1

   * - port skew of out_valid (ps, limit 44.4)
     - SS
     - TT
     - FF
   * - s02 (eco, as built)
     - 63.7
     - 54.8
     - 50.4
   * - t13 (eco2, repeater on the branch)
     - 61.4
     - 47.7
     - 40.2
   * - t14 (eco3, leaf of its own)
     - 48.6
     - 37.8
     - 32.2

The own leaf gained 12.8 ps at SS, not the 30 ps expected: in an own timing
session on the signed layout the repeater's output reaches 543.5 ps, its
wire to the new leaf buffer takes 27.2 ps (86.4 ps of slew: the repeater
now drives seven loads), and the leaf buffer 29.2 ps, so that the
register's clock arrives at 599.9 against 613.1 ps on t13's layout. What is
left is the distance itself: the register sits 107 um north of the branch
driver, whose output is already near the registers' mean arrival.

This is the third attempt on the routed top, each well founded and each a
gain, and none has closed the item. It stays in signoff/pending at 48.6 ps
with this cause. The remaining fix belongs to the clock tree stage: a root
or trunk at the spine centre with matched north and south trunks, as the
partition and SRAM branches already have, which needs a new clean run.

Own checks on eco3
------------------

The own checks ran on eco3 with t14's sign-off netlists and parasitics
(``make check-scan check-xprop check-flat-timing`` while the sign-off run
went on, then ``make check-targets``)::

   scan shift    partition 4 chains, top 20 chains pass; a cut link
                 still fails
   four-state    9 passed, 0 failed
   flat timing   func slow setup +2.9 ps, func fast hold +10.7 ps, shift
                 slow and fast pass; 0 of 1,717 pins on the nets through
                 the partition pins over 320 ps; worst port slack 44.7 ps
                 (SS) and 36.0 ps (FF)
   targets       51 passed, 0 failed; crossings at most 20.8 ps at SS and
                 35.1 ps at FF; cells 12,371 (partition), 24,001 (top),
                 73,485 assembled

