p05: partition with the rebudget, slew repair after hold repair, and two tries at the IR drop
=============================================================================================

Inputs: the rebudgeted port constraints (run c02) and post_grt.tcl, which
repairs slew and capacitance once more after the flow's hold repair at
global route. The partition was placed again from its floorplan, since the
budgets enter the SDC that the flow writes there.

IR drop: pin buffers beside an M5 strap (stopped)
-------------------------------------------------

p04b's worst drop points (0.581% on VDD, 0.516% on VSS against 0.4%) were
the macro clock pin buffers at the row ends beside the way macros, 3 to 4 um
along the thin M1 and M2 rails from the nearest M5 strap pair; the 55 nodes
over the limit all lie there. Two placements of those buffers nearer a strap
were tried at the clock-tree stage and judged at global route
(openroad on 4_cts.odb, global_route, estimate_parasitics -global_routing),
against the placement estimate of the way macros' clock arrival:

========================================  =================  ==============
pin buffer                                placement (ps)     global route
========================================  =================  ==============
under the strap pair                      274                747
1.2 um short of the pair                  279                378
========================================  =================  ==============

The clock nets route on M4 to M6 only, so every vertical run is on M5, and
the compare channel's M5 is taken by the straps and the ways' read data:
global route took the trunk net (macro_clkbuf_trunk_0_net, 160 guides) out
over the way macros and back. The first try's routed stage began at -256 ps
of setup and -409 ps of hold at the macros' write pins and was stopped. The
buffers went back to the macro edge, and the IR drop stays open.

p05a: buffering every net over 50 um (stopped)
----------------------------------------------

The nine routed slews of p04b sat on nets that routed more resistive than
global route's estimate (net8786: 5.3 kOhm and 40 fF over 70 um, 351 ps even
at FF), so the first version of post_grt.tcl also buffered every net longer
than 50 um. Repair warned that this is below the length where buffering pays
(RSZ-0065, 151 um), put 3,373 buffers into 1,838 nets (+2.8% area), and
setup at global route fell from +10.0 ps to -97.1 ps. Stopped at detailed
route; the hook now keeps to slew (30% margin) and capacitance.

p05b: slew repair after hold repair, without the length rule (stopped)
----------------------------------------------------------------------

With post_grt.tcl at a 30% slew margin and no length rule, repair found 160
slews and put 243 buffers into 154 nets; timing repair after them started at
-136.1 ps (the ways' compare registers) and ended at +21.3 ps, but after
legalization and the incremental global route the estimate read -18.6 ps of
setup and 12 slews over the limit (wire10173/A at 552 ps): the new buffers'
nets detour in the congested compare channel. Stopped before detailed
routing. The partition's flow no longer runs the hook; the top keeps it.

p05c: the flow on the rebudget (stopped)
----------------------------------------

Without the hook, the flow on the rebudgeted constraints, placed again from
its floorplan, read setup -299.7 ps (TNS -3,008 ps) in the global-route
report, after its repair had ended at +12.1 ps: after legalization and the
incremental global route, key_rank7[123]/QN drove a 58 fF net into a 618 ps
slew (201 ps of wire) on its way across the compare channel to
g_way[2].u_compare.match. p04b's placement, built on the first budgets, met
timing there (+16.6 ps at global route, +22.0 ps at sign-off). The rebudget
loosens every port, so the timing-driven placement weighs the key nets less
and spreads them; the channel then detours them. Stopped in detailed
routing.

Outcome
-------

The partition's flow builds against the first budgets again
(constraints: acl_lookup_budgets_first.tcl, named by the flow's SDC), which
are tighter at every port than the rebudget; sign-off and the delivered
constraint set use the rebudget. With that, the flow's inputs are those of
p04b, whose database (build of commit f017bca) is the partition signed off
here: nothing that the flow reads for the partition differs from p04b but
this SDC line, and it sets p04b's budgets. p05 is therefore p04b's layout
timed against the rebudget and the new testbench.
