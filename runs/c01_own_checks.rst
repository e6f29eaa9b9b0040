c01: own checks on the routed partition (p04b) and top (t05b)
=============================================================

``make checks`` (scripts/checks.mk) on the routed databases of p04b and
t05b, with the parasitics that sign-off extracted for each level. Each check
also ran on its bad input and failed on it, as the make targets require.

====================  ======================================  ================================
check                 result                                  bad input, seen to fail
====================  ======================================  ================================
scan shift            partition 4 chains, 1,050 flops; top    one cut SI link: "FAIL chain 2:
                      20 chains, 7,664 flops with the four    pattern never out", 787 of 1,050
                      partitions' chains: 5 and 21 passed,    flops shift
                      0 failed
four-state sim        9 passed, 0 failed (out_valid, hit      out_valid without its reset:
                      flags, pready, pslverr known after      "FAIL out_valid"
                      reset; 369 headers, 62 APB accesses)
flat timing           func slow: setup +24.0 ps, crossings    a stale partition netlist:
                      +212.5 ps; shift slow and shift fast    "FAIL u_lookup0 is a black box"
                      pass (hold +8.5 ps); **func fast:
                      hold -42.5 ps, TNS -1,143.7 ps, FAIL**
targets               49 passed, **2 failed**: SLVT 0.5%,     latency 15 cycles in a report:
                      0.3%, 0.4% (at most 25%); partition     "FAIL latency: 15 cycles"
                      57.5% and 1.604:1; channels 8.91 um;
                      top 1.024:1; latency 12 cycles; skew
                      at the crossings fails at the fast
                      corner for u_lookup0 and u_lookup1
====================  ======================================  ================================

The first run of the scan check stopped on its own bad-input generator:
tests/cases/cut_scan_link.tcl looked for scan links driven straight from a
QN, and the routed partition buffers nearly all of them for hold. It now
takes any scan flop whose SI is driven from inside the block.

Flat timing, func mode at the fast corner, worst crossings (ps)::

     -42.5  u_lookup0 hit  u_lookup0/u_best.hit_action[8]$_SDFF_PN0_/QN -> u_merge.action[8]$_DFFE_PP_/D
     -33.6  u_lookup1 hit  u_lookup1/u_best.hit_action[6]$_SDFF_PN0_/QN -> u_merge.action[17]$_DFFE_PP_/D
     -19.3  u_lookup2 hit  u_lookup2/u_best.hit_action[6]$_SDFF_PN0_/QN -> u_merge.action[28]$_DFFE_PP_/D
     -13.2  u_lookup3 hit  u_lookup3/u_best.hit_action[9]$_SDFF_PN0_/QN -> u_merge.action[42]$_DFFE_PP_/D

Clock arrivals at the crossing registers (mean, ps)::

   corner  copy       top key  partition key  partition hit  top hit
   slow    u_lookup0  509.9    490.1          491.5          524.5
   fast    u_lookup0  336.3    294.3          295.6          352.0
   fast    u_lookup1  336.3    296.5          297.7          344.8

This is the cause of the top's remaining hold misses (sign-off -14.2 ps at
FF on the partition's views, -42.5 ps flat). The top's tree delivers each
partition's clock pin early by the partition's insertion delay at the slow
corner (166 ps). At the fast corner that insertion is shorter, so the
partitions' registers run 42 to 56 ps ahead of the spine's hit registers in
the west copies, where the spine's branch is longest: the hit crossing's
skew is 56.4 ps and 47.1 ps against the 44.4 ps limit, and the key crossing
(-42.0 ps) stands just inside it. Sign-off times the partition from its
views and so reads a smaller miss than flat timing. The partition's hold
margin inside (+15.4 ps alone) does not cover this. A fix needs a partition
early-pin offset that holds at both corners (for example a shorter offset
with the hit registers' capture moved later by useful skew), which was not
tried.

The partition's port budgets were not rebudgeted from these figures.
