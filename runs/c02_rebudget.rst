c02: partition rebudget from flat timing, and the hit-output check
==================================================================

Flat timing (scripts/flat_timing.tcl, func mode, SS) on the routed partition
of p04b and top of t05b, both netlists with their extracted parasitics, now
also reads the time that each copy spends outside its ports: for an input,
the latest arrival at the copy's first cells less the copy's mean register
clock arrival; for an output, the period and that mean less the earliest
required time at its drivers and the 27 ps of setup uncertainty. This is the
quantity that the partition's constraints budget as a share of the period.

Time outside the partition ports (ps, share of the 888.89 ps period)::

   u_lookup0 (mean register clock 494.6 ps): key_in 418.2 (0.470) cfg_in 386.3 (0.435) reset_in 187.0 (0.210) hit_out 148.0 (0.167)
   u_lookup1 (mean register clock 498.7 ps): key_in 386.5 (0.435) cfg_in 308.4 (0.347) reset_in 182.9 (0.206) hit_out 182.6 (0.205)
   u_lookup2 (mean register clock 510.2 ps): key_in 364.0 (0.410) cfg_in 224.4 (0.252) reset_in 184.5 (0.208) hit_out 128.1 (0.144)
   u_lookup3 (mean register clock 517.8 ps): key_in 409.2 (0.460) cfg_in 216.8 (0.244) reset_in 176.9 (0.199) hit_out 150.9 (0.170)

The one constraint set for all four copies takes the largest share of the
four, with 0.05 of the period added and rounded up to the next 0.05:

=========  =====  ========
group      first  rebudget
=========  =====  ========
key_in     0.60   0.55
cfg_in     0.60   0.50
reset_in   0.60   0.30
hit_out    0.60   0.30
scan_in    0.60   0.60
scan_out   0.60   0.60
=========  =====  ========

The scan ports carry no functional crossing and keep their first budgets.
The margin covers the top tree's trims of run t06, which clock each copy up
to 40 ps later and so lengthen the time outside its outputs. The sign-off
configuration's port entries follow the new budgets. The partition was built
again with them (run p05).

Hit outputs outside a lookup
----------------------------

One mutant of the partition survived every earlier sign-off run:
``lookup_rank6`` stuck at 1 (rtl/acl_lookup.sv line 117), which only makes
the hit outputs non-zero outside a lookup. The testbench now reads each
copy's pins through the hierarchy and checks the interface's rule that
``hit_found``, ``hit_prio`` and ``hit_action`` are 0 unless a key was
sampled four edges earlier. ``signoff run signoff/acl_lookup.toml --only
bench,mutants``: bench 15 of 15 pass; control mutants 20 of 20 caught
(95%, 19 of 20, before), the former survivor caught by ``test=enable``,
which is the check seen to fail on its bad input.
