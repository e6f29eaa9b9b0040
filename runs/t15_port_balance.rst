t15: port registers balanced at the clock tree stage
=====================================================

The top's one open sign-off item after t14 is the clk port-register skew
(out_valid 48.6 ps after the mean at SS, against 44.4 ps). Three attempts
on the routed top (s02 as built, t13's repeater, t14's own leaf) each
gained, and none closed it, because the cause lies in the tree's shape: the
tree builder balances each clock gate's tree and the ungated tree on its
own, so the port registers land wherever those shapes put them. t15 moves
the fix to the clock tree stage, where the placer still legalises the new
buffers and the router sees them from the start.

Where the port registers stand, read on s02's layout
-----------------------------------------------------

Sign-off counts 392 registers at clk data ports (header inputs, in_valid,
the header outputs and out_valid) against the mean over all 3,378 clk
registers. Read from t14's sign-off arrivals (timing/func/SS) and the
routed database, by tree (ps from the mean of 511.8 ps):

.. list-table::
   :header-rows: 1

   * - port registers
     - tree
     - count
     - offset at SS (ps)
   * - in_hdr (header_rank)
     - in_valid's clock gate, and the far leaves split from it
     - 211
     - -42.7 to -17.3
   * - out_hdr
     - the output clock gate
     - 192
     - -13.9 to +8.2
   * - in_valid
     - ungated tree, south
     - 3
     - -10.1 to -9.7
   * - out_valid
     - ungated tree, 107 um north of its branch driver
     - 1
     - +48.6 (t14); +63.7 in s02 as built

The port registers spanned 91 ps, against a window of 88.9 ps: both ends
were near the limit, so a fix at one end alone would not hold on another
placement.

How far the tree stage can be trusted
-------------------------------------

On s02's database after the tree (4_cts.odb), the port registers' offsets
from the mean were read in a session of their own and compared with those
of t14's sign-off:

.. list-table::
   :header-rows: 1

   * - parasitics at the tree stage
     - offset error, port registers (ps)
     - offset error, all clk registers (ps)
   * - placement estimate (M5 clock wires)
     - mean -0.6, standard deviation 2.8, -13.8 to +8.0
     - standard deviation 8.5
   * - a fresh global route
     - mean -0.8, standard deviation 3.6, -17.4 to +8.6
     - standard deviation 9.2

out_valid read +40.8 ps at the tree stage against +63.7 ps in s02's
sign-off of the same tree (its long branch wire reads 23 ps short); every
other port register was within 14 ps. The placement estimate is therefore
used, and the step aims well inside the limit.

The step (flow/daman_acl/port_balance.tcl)
------------------------------------------

In the post-tree hook, after the far-leaf split and before the macro
branches (which are then timed against the balanced mean), on the
placement's parasitics at SS:

- late port registers (more than DAMAN_ACL_PORT_BALANCE = 20 ps after the
  mean) of one leaf get a BUFx6f leaf buffer of their own at their centre,
  fed from the net above their leaf buffer, or from higher up until they
  come within the band, never from above the clock gate that gates them;
- then early port registers (more than 20 ps before the mean) of one leaf
  get a BUFx4 between their leaf net and their clock pins, and a second
  where one is not enough and the second keeps them within the band.

Its lines on s02's placement (the top from s02's placed database, with s02's
partition)::

   [INFO FLW-9260] Port registers as built: 388 from -43.9 ps (header_rank[187])
       to +41.1 ps (out_valid) of the mean clock arrival (450.2 ps).
   [INFO FLW-9262] 1 late port registers of clknet_leaf_7_clk_regs on clkport_leaf_0
       from clknet_1_1_0_clk_regs (tried: clknet_2_3__leaf_clk_regs +22.6,
       clknet_1_1_0_clk_regs -53.1).
   [INFO FLW-9263] 20 early port registers of clknet_4_12__leaf__09585_ behind
       1 delay buffers: +10.4 to +12.6 ps.
   ... 20 groups in all, the out_valid leaf behind 2 ...
   [INFO FLW-9260] Port registers balanced (1 own leaves, 20 delayed groups): 388
       from -24.0 ps (header_rank[80]) to +23.6 ps (header_rank[87]) of the
       mean clock arrival (452.6 ps).

Two tries stopped before this: the first counted the pclk registers of the
APB slave as port registers and into the mean (-361.8 ps); both now take
only clk's registers. The second stopped in ``insert_buffer`` with EST-0104
(inconsistent parasitics state) after the estimate; the delay buffers are
now made in the database as the leaf buffers are.

Judged at the tree stage and at global route
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - s02's placement
     - port registers, fresh global route (ps from the mean)
     - out_valid
     - tree stage setup / hold (ps)
     - global route setup / hold (ps)
     - overflow
   * - s02 as built
     - -45.4 to +37.2
     - +37.2
     - +15.8 / +8.0
     - +14.2 / +20.0
     - 0
   * - t15, port balance
     - -25.4 to +20.3
     - -8.4
     - +12.5 / +5.4
     - +13.8 / +18.2
     - 0

The step took 30 seconds of the tree stage (7 minutes 14 seconds in all at
4 threads). The partitions' and SRAMs' branches follow the mean, which the
delay buffers moved 2.4 ps later.

Routed and signed off
---------------------

The top was taken on from that tree stage to GDS (detailed route 23 minutes
at 8 threads, 0 violations) and through one ECO round (the committed stage,
on the sign-off parasitics of the base layout). That round found 104 hold
endpoints under the flow's margins (worst -24.3 ps against the flow's
10 ps margin, scan links and the hit crossing, whose flow SDC asks 30 ps
more than the specification) and mended them with about 190 buffers; it
repeated two register-tree branches over 120 ps of slew; no port register
was over 40 ps, so its port step did nothing::

   ECO before setup_wns 36.44
   ECO before hold_wns -21.40
   ECO cells new, resized or moved: 195; removed: 0; nets to route again: 362
   [INFO DRT-0199]   Number of violations = 875. ... 184 ... 168 ... 0.
   ECO after setup_wns 36.97
   ECO after hold_wns 6.75

A whole sign-off run on that eco variant, from a checkout beside the locked
limits, with s02's partition and no sign-off run of the partition in the
same build folder::

   clocks  port_skew/func/SS/clk pass 0.024549 ns (at most 0.044444),
           header_rank[147]/CLK at 0.4939, mean 0.5185; 0 of 392 over
           port_skew/func/TT/clk pass 0.018229 ns; FF pass 0.018854 ns
           pending/port_skew/func/SS/clk fail: nothing fails under the
           pending row: remove the row
           slew/func/TT pass 56.599 ps (at most 60), header_rank[87]/CLK
   slack   36 of 36 pass: setup +36.6 ps at SS (in_hdr[84]); hold +8.1 ps
           at SS, +12.0 ps at TT, +9.9 ps at FF
   drc, lvs, ir (0.69%), equiv, gatesim, routing, mutants: pass
   SIGNOFF FAIL daman_acl: 27 passed; failed: clocks (the stale pending
   row), levels (no sign-off run of the partition in this build folder),
   record (power 27.6 mW without the partitions' runs; setup 36.6 ps
   against the 10.2 ps recorded from t14)

.. list-table::
   :header-rows: 1

   * - clk port skew (ps, limit 44.4)
     - SS
     - TT
     - FF
   * - s02 (eco, as built)
     - 63.7
     - 54.8
     - 50.4
   * - t14 (eco3, three ECO attempts)
     - 48.6
     - 37.8
     - 32.2
   * - t15 (port balance at the tree, one ECO round)
     - 24.5
     - 18.2
     - 18.9

Port registers by tree at SS in t15 (ps from the mean): the header
registers behind the new delay buffers +0.2 to +22.8, those left on the
in_valid gate's leaves -24.5 to -17.6, the output registers -13.7 to +4.0,
in_valid -12.1, out_valid +13.6.

The item closes at the tree stage, so the pending row is removed. The
failures of levels and record above belong to this trial's folder, which
has no partition run; the clean run judges both.

Weakness noted: the TT clock slew rose from 42.1 ps (t14) to 56.6 ps at
header_rank[87], a register behind one of the new delay buffers (BUFx4 for
up to 22 registers, whose leaf spans up to 74 um). It passes the 60 ps
limit with 3.4 ps to spare.

On the clean run's own placement (s03) the step found every port register
within the band (-12.7 to +8.9 ps at the tree stage) and changed nothing:
where the port registers stand depends on the placement, as s01 (27.6 ps)
and s02 (63.7 ps) showed, and the step holds them wherever they land.
