t11: ECO stage on the routed top
================================

The top of the clean run s01 misses hold at SS by 5.1 ps on two address
inputs of the action SRAM, after the repair at global route had met them
with its 20 ps margin. t11 runs the ECO stage (flow/common/eco.tcl, the
stage mended in p10) on that routed top, to see whether it mends the miss
and routes only the touched nets at the top's size, before the stage
becomes part of ``make signoff``.

Set-up
------

- Database: s01's routed top (commit 0e51f19's flow), copied into a clone
  of 1c5559e; the stage timed it on the SS and FF parasitics of s01's own
  sign-off run.
- Margins: setup 5 ps, hold 10 ps, slew 5% (``DAMAN_ACL_ECO_MARGINS``).
- 8 threads (``FLOW_THREADS``).

What the stage did
------------------

The stage's own log (6_0_eco.log)::

   ECO before setup_wns 29.35
   ECO before hold_wns -5.11
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   ECO cells new, resized or moved: 18; removed: 0; nets to route again: 36
   [INFO DRT-0199]   Number of violations = 198.
   [INFO DRT-0199]   Number of violations = 138.
   [INFO DRT-0199]   Number of violations = 138.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after setup_wns 28.43
   ECO after hold_wns 4.52

Repair met every hold endpoint but left them under its 10 ps margin (the
worst at +8.1 ps before routing). No slew or setup repair was needed. The
router kept every net that still had its wire, but its first two passes
sweep the whole die: they took 12.4 and 11.9 minutes (26.7 minutes for the
route, 35 minutes for the stage with the final report and the GDS), at a
peak of 27.8 GB. It ended with 0 violations.

Sign-off
--------

``signoff run signoff/daman_acl.toml -D variant=eco --only
slack,electrical,clocks,parasitics,routing,antenna,equiv,structure,placement``
with s01's partition (4 threads):

.. list-table::
   :header-rows: 1

   * -
     - s01 (base)
     - t11 (eco)
   * - setup, SS (ps)
     - +28.8
     - +25.1 (in_valid to the clock gate _18493_)
   * - hold, SS (ps)
     - -5.1
     - +15.8
   * - hold, TT (ps)
     - +0.3
     - +12.4
   * - hold, FF (ps)
     - +4.0
     - +10.4 (u_regs.commit_row[3] to the action SRAM's addr_in[3])
   * - slews over 320 ps
     - 0
     - 0 (worst 287.9 ps)
   * - port skew, SS (ps)
     - 27.6
     - 27.8
   * - routing, equivalence
     - pass
     - pass (0 opens, 0 shorts, 0 rule violations)

The slack check failed only on the pending row for the hold miss, which
matches nothing on this layout; every timing item passed. DRC, LVS, power
and IR were not run on t11.

Outcome
-------

The ECO stage mends the top's last hold misses with 18 buffers and a clean
route, at a setup cost of 3.7 ps. It became the top's last layout stage in
``make signoff`` (after sign-off's extraction of the base layout), as it is
at the partition; the clean run s02 uses it at both levels.
