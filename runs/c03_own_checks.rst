c03: own checks on the partition of p05 and the top of t06b
===========================================================

``make checks`` (scripts/checks.mk) on the routed databases of p05 (p04b's
layout) and t06b, with the parasitics that sign-off extracted for each
level. Each check also ran on its bad input and failed on it.

====================  ======================================================
check                 result
====================  ======================================================
scan shift            partition 4 chains, 1,050 flops; top 20 chains, 7,664
                      flops with the partitions' chains: all pass
four-state sim        out_valid, the four hit flags, pready and pslverr known
                      after reset in every sample; 369 headers, 62 APB
                      accesses: pass
flat timing           func slow: setup +14.3 ps, crossings +209.5 ps, pass;
                      shift slow and shift fast pass (hold +5.8 ps);
                      **func fast: hold -16.1 ps, TNS -163.0 ps, FAIL**
targets               51 passed, 0 failed: SLVT 0.5%, 0.4%, 0.4% assembled;
                      partition 57.5% and 1.604:1; channels 8.91 um; top
                      1.024:1; latency 12 cycles; crossing skew within
                      44.4 ps at both corners in all four copies
====================  ======================================================

Flat timing, func mode at the fast corner, worst crossings (ps)::

     -16.1  u_lookup0 hit  u_lookup0/u_best.hit_action[5]$_SDFF_PN0_/QN -> u_merge.action[5]$_DFFE_PP_/D
     -11.1  u_lookup1 hit  u_lookup1/u_best.hit_action[6]$_SDFF_PN0_/QN -> u_merge.action[17]$_DFFE_PP_/D
      -4.4  u_lookup3 hit  u_lookup3/u_best.hit_action[6]$_SDFF_PN0_/QN -> u_merge.action[39]$_DFFE_PP_/D
       3.9  u_lookup2 hit  u_lookup2/u_best.hit_prio[4]$_SDFF_PN0_/QN -> u_merge.prio[28]$_DFFE_PP_/D

Crossing skew, capture less launch (ps), against 44.4 ps:

=========  ==========  ==========  ==========  ==========
copy       key, SS     hit, SS     key, FF     hit, FF
=========  ==========  ==========  ==========  ==========
u_lookup0  33.8        -16.4       -13.6       31.5
u_lookup1  23.7        -14.1       -18.0       28.4
u_lookup2  21.1        -5.1        0.4         16.3
u_lookup3  17.9        -6.0        1.5         11.1
=========  ==========  ==========  ==========  ==========

Against c01 (t05b): the hit crossing's skew at FF fell from 56.4 and 47.1 ps
to 31.5 and 28.4 ps in the west pair, and its flat hold from -42.5 to
-16.1 ps; the key crossing's skew at SS rose to 33.8 ps at most. The top's
sign-off, which times the partitions by their views, meets hold (+5.8 ps);
flat timing with the partitions' netlists still misses it at the hit
crossing, since routing took a further 27 ps from the 30 ps that the flow
added there (the flow's own final report: -6.8 ps against its 38 ps of hold
uncertainty).

Time outside the partition ports at SS (share of the period), against the
rebudget of 0.55, 0.50, 0.30 and 0.30::

   u_lookup0: key_in 0.406 cfg_in 0.342 reset_in 0.160 hit_out 0.232
   u_lookup1: key_in 0.381 cfg_in 0.318 reset_in 0.171 hit_out 0.257
   u_lookup2: key_in 0.383 cfg_in 0.240 reset_in 0.181 hit_out 0.212
   u_lookup3: key_in 0.464 cfg_in 0.243 reset_in 0.185 hit_out 0.211
