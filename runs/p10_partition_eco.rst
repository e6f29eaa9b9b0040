p10: ECO stage on the routed partition
======================================

The scripted ECO (flow/common/eco.tcl, ``make acl_lookup-eco``) had never
routed cleanly: its detailed route either started at some 380,000
violations or routed the whole block again and lost setup (p04c to p04e,
t04b). p10 finds the cause, mends the stage and uses it on the three slews
that p08e leaves open.

Cause
-----

The old stage ran extract_parasitics in the same session before routing.
Extraction rewrites the stored wiring of every signal net and drops the
router's patch shapes: after it, all 15,270 routed nets of p08e had other
wiring in the database (net _00003_ from 241 entries to 101), and the DEF
held 213 RECT patches instead of 23,217. The router then took every kept
net as broken. The old script on p08e, with only the touched nets' wires
destroyed::

   Completing 30% with 382840 violations.
   marker -- src: net5880  bbox = ( 139.176, 95.256 ) - ( 139.194, 95.279 ) on Layer M3
   Completing 100% with 1059760 violations.
   make[1]: *** [Makefile:839: run] Error 139

The markers lie on nets that the ECO never touched. The same router on the
unchanged database, in a session without extraction, ends its first pass
at 42 violations.

Fix
---

- The stage times the design on the parasitics of the last sign-off run
  (read_spef -corner for SS and FF) and extracts nothing before routing.
- Every net keeps its global-route guides, so the router keeps the nets
  that still have wires for its first passes and routes only the rest.
- A slew that design repair leaves, because it judges the net by its
  placement estimate and not by the routed detour, gets a buffer at the
  driver's x and the load's y when the load lies over 20 um from the driver
  in both directions, and a driver one size up otherwise. The changed nets'
  wires are destroyed and routed again.

Results on p08e
---------------

Sign-off with ``--only timing,electrical,routing -D variant=eco``, 4
threads:

.. list-table::
   :header-rows: 1

   * - 
     - p08e
     - old ECO
     - eco1 (cause fixed)
     - eco2 (driver sizing)
     - eco3 (corner buffer)
   * - setup, SS (ps)
     - +21.5
     - not reached
     - +21.95
     - +22.47
     - +22.34
   * - hold, FF (ps)
     - +22.4
     - not reached
     - +19.60
     - +19.59
     - +19.20
   * - slews over 320 ps, SS
     - 3
     - not reached
     - 2
     - 1 (390.1 ps)
     - 0 (worst 317.9 ps)
   * - router violations by pass
     - 0
     - 382,840, then a crash
     - 157, 49, 44, 5, 3, 3, 0
     - 190, 45, 43, 3, 3, 0
     - 208, 44, 43, 3, 3, 0
   * - detailed route (min)
     - 20 (full route, 8 threads)
     - not reached
     - 24.8
     - 22.1
     - 22.4

net5807, which feeds wire8468/A, went round the way columns again when
only its driver was sized (274 to 275 um of wire); with the buffer
(eco_slew9141) it is 58 plus 77 um. The driver of
g_way[0].u_way.address[4] (hold8677/A) went from INVx6 to INVx8, and the
net from 292 to 103.5 um. Design repair's own buffer mended place5355/A.

What stays open
---------------

- 84 nets' wiring differs from p08e although 15 were touched: the router
  mends 42 spacing markers between clock root nets and the supply rails
  near the trunk buffers that the database already held, and reroutes the
  nets beside them, clk and clk_regs among them. The clock checks pass
  (skew 24.3 to 24.4 ps).
- The first two passes still sweep the whole block, so a stage costs about
  22 minutes of routing however small the change.
- Hold at FF falls from 22.4 to 19.2 ps, under the flow's 25 ps margin:
  the buffer shortened net6647, and the worst path moves to staging[177]
  to g_way[9] wd_in[177]. Flat timing has not been run on the eco variant.
- DRC, LVS, IR, power and flat timing were not run on eco1 to eco3.
- The 20 um rule and the BUFx6f were chosen on one net.
- insert_buffer without -buffer_name crashes this OpenROAD
  (odb::_dbBlock::makeNewName), so the script names every buffer.
- The stage is not yet part of ``make signoff``, and the top's ECO target
  does not pass the sign-off parasitics yet.

On the clean run's partition
----------------------------

``make acl_lookup-eco FLOW_THREADS=4`` on the routed partition of s01, in
a copy of its build with the mended stage applied, timed on s01's sign-off
parasitics, then a whole sign-off run of the eco variant
(``signoff run signoff/acl_lookup.toml -D variant=eco``)::

   ECO wire8468/A: buffer at 116.32 161.46 um
   ECO hold8677/A: driver _07253_ INVx6_ASAP7_75t_R -> INVx8_ASAP7_75t_R
   ECO place4911/A: driver hold8753 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R
   ECO cells new, resized or moved: 9; removed: 0; nets to route again: 17
   router: 291, 71, ... 0 violations

   SIGNOFF FAIL acl_lookup: 27 passed; failed: electrical
   electrical   pending/slew/*: nothing fails under the pending row
                acl_lookup:electrical:slew/*: remove the row

Every check of the partition passes on the eco variant: setup +14.9 ps
(SS), hold +18.4 ps (FF), 0 slews, IR 0.338%, DRC and LVS clean, 0 router
violations, 12,371 placed cells. The one failure is the pending row, which
sign-off asks to remove once nothing fails under it. With the row removed
and the stage in ``make signoff`` the partition would sign off; neither is
done at release 1.0, whose pending list and flow match the clean run s01.
The stage took 27 minutes at 4 threads beside other runs.
