c04: flat timing with the nets through the partition pins joined
=================================================================

Flat timing (scripts/flat_timing.tcl) reads each copy's SPEF under its path
and then the top's SPEF. sta keeps one parasitic network for each top-level
net, so on every net through a partition pin one level's half overwrote the
other's. At u_lookup0/hit_action[5] the flat netlist kept only the
partition's 0.6 fF from the output buffer to the pin and lost the top's
6.8 fF and 2.3 kOhm to place6266; the clock net into each partition's clk
pin lost a half too. Runs c01 to c03 were read that way.

scripts/stitch_spef.py now writes those nets again (596 nets over the four
copies), each as one network with both halves joined at the partition pin,
and flat timing reads that file last. The partition's scan_mode port has no
wire inside the partition and keeps the top's half alone. With one port net
taken out of the partition's SPEF (tests/cases/unwired_hit_port.sed) the
stitch stops and flat timing fails:
``FAIL partition pin nets not stitched: ... no net for ports hit_action[5]``.

``make checks`` on the same databases as c03 (the partition of p05, i.e.
p04b's layout, and the top of t06b), with sign-off's parasitics:

=============================  ==================  ==================
session                        c03                 c04
=============================  ==================  ==================
func slow, setup WNS           +14.3 ps            +10.2 ps
func fast, hold WNS            **-16.1 ps**        +5.8 ps
func fast, worst crossing      -16.1 ps (hit)      +8.0 ps (hit)
shift slow, setup WNS          pass                +4,422.2 ps
shift fast, hold WNS           +5.8 ps             +5.8 ps
scan shift, four-state         pass                pass
targets                        51 of 51            **50 of 51**
=============================  ==================  ==================

The hit crossing's hold at FF, flat, is now +8.0 ps at
u_merge.action[8], where the top's sign-off on the partition's views reads
+13.0 ps: the views read that crossing 5 ps late, not 30. The 30 ps of extra
hold that the top's flow gives the hit crossing (runs t06, t07) answered the
lost half-nets; it stays in the flow that built t06b.

The partitions' registers are now clocked 7 to 11 ps later than c03 read
them, since the clock net into each clk pin keeps both halves. The key
crossing of u_lookup0 at SS then skews by 44.6 ps against the limit of
44.4 ps, the one target that fails::

   FAIL skew/slow/u_lookup0/key: 44.6 ps between launch and capture registers, at most 44.4

Crossing skew, capture less launch (ps):

=========  ==========  ==========  ==========  ==========
copy       key, SS     hit, SS     key, FF     hit, FF
=========  ==========  ==========  ==========  ==========
u_lookup0  **44.6**    -27.1       -5.9        23.8
u_lookup1  33.6        -23.9       -10.6       20.9
u_lookup2  30.0        -14.0       7.5         9.2
u_lookup3  26.8        -14.9       8.6         3.9
=========  ==========  ==========  ==========  ==========

Rebudget
--------

Time outside the partition ports at SS, share of the period (the rebudget of
c02 in brackets)::

   u_lookup0: key_in 0.396 cfg_in 0.345 reset_in 0.261 hit_out 0.267
   u_lookup1: key_in 0.385 cfg_in 0.325 reset_in 0.281 hit_out 0.270
   u_lookup2: key_in 0.385 cfg_in 0.394 reset_in 0.284 hit_out 0.240
   u_lookup3: key_in 0.468 cfg_in 0.413 reset_in 0.282 hit_out 0.243
   rule (largest + 0.05, up to 0.05): key 0.55 (0.55), cfg 0.50 (0.50),
   reset 0.35 (0.30), hit 0.35 (0.30)

The reset and hit budgets rise to 0.35 (constraints: the partition's port
budgets; signoff's ``[[timing.port]]`` "*"), which leaves the partition
44 ps less at those ports than the c02 rebudget. Every copy already met 0.30,
since the shares are below it; the rise restores the 0.05 of margin that the
rebudget's rule sets.

Not checked: the partition's and the top's own sign-off timing do not use
these nets (each level reads its own SPEF), so their figures are unchanged.
