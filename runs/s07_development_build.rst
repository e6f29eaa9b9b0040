s07: a development build with derived branch targets
====================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of commit
7c86a49 at /work/s07, with an empty build folder and HOME, to give the
routed figures that the release 1.2 changes need before their run of
record. It has no spare cells (they came later), and it did not reach
sign-off. The build manifest read::

   commit 7c86a49..., openroad 26Q2 (binary 612d115f42d6b5f4), yosys 0.69+post,
   signoff 1.6d, glibc 2.41, AMD EPYC (fma avx avx2), 15 CPUs, 8 threads

How it went
-----------

- The partition ran to GDS and through its ECO stage (9 cells, 17 nets),
  on s05's route (6,243, 1,283, 1,060 ... violations), as the id order of
  that commit gave here.
- The partition's abstract stopped in the new insertion step: the timer
  crashed (signal 11 in ``pinVertices``) when a pin property was read on
  the routed partition before its timing graph was built. The script now
  builds the graph first (commit 652a48b). The checkout was brought to
  that commit and the run went on from the abstract by hand. Against
  7c86a49 that commit also bounds the top's partition input crossings,
  sorts the top's fence by name, and set ``GLIBC_TUNABLES`` for the flow
  (withdrawn later, run d01), so the top was built with all three.
- The top's detailed route was killed once by the kernel for lack of
  memory (26 GB, beside three partition runs of about 9 GB each), and ran
  again alone: 4,043, 399, 165, 2, 2 and 0 violations in 35 minutes.
- The top's three ECO rounds, sign-off and ``make checks`` were not run in
  this session. Sign-off's timing checks and flat timing ran on the routed
  top before its ECO rounds (variant ``base``).

Branch targets
--------------

The partition's insertion, measured on its routed layout, was 163.7 and
165.3 ps at SS and 108.1 and 109.4 ps at FF (rank 5 and rank 9). The tree
stage gave, at the placement's estimate::

   branch     target SS  pin SS  pin FF  delays  pin buffer  key / hit SS  key / hit FF
   u_lookup0  323.1      325.2   186.4   8       BUFx24      9.0 / 4.8     -2.9 / 13.4
   u_lookup1  323.9      331.0   186.6   8       BUFx4       14.7 / 0.4    -2.7 / 14.3
   u_lookup2  322.6      321.2   195.8   0       BUFx8       4.9 / 7.8     6.6 / 3.2
   u_lookup3  321.3      319.8   194.9   0       BUFx8       3.6 / 6.6     5.6 / 1.6

Flat timing of the routed top with sign-off's extraction of both levels
(own script, before the ECO rounds) read, capture less launch in ps::

   copy        key SS  hit SS  key FF  hit FF
   u_lookup0   15.4    5.9     -12.2   32.3
   u_lookup1   23.6    -2.1    -9.1    29.0
   u_lookup2   23.7    -3.8    11.8    7.1
   u_lookup3   35.3    -19.5   20.8    -6.3

Every crossing is within 44.4 ps; the worst is u_lookup3's key crossing at
SS, 35.3 ps. The routed skews are up to 32 ps away from the estimate, so
targets derived on the placement's parasitics leave about 9 ps of margin
on this layout. The routed branches of the far pair (u_lookup2, u_lookup3)
came out later at SS than estimated, and the top's hit registers later at
FF.

Header inputs and budgets
-------------------------

Flat timing counted the top's port budgets from the top's own register
nearest the mean (3,378 registers, mean 425.5 ps at SS, 281.5 ps at FF),
as sign-off does::

   func slow setup  WNS +17.8 ps (s06, counted from the assembled block: -6.9 ps)
   func fast hold   WNS +4.6 ps
   crossings        worst port slack 184.0 ps (SS), 7.9 ps (FF, u_lookup0's hit)

The share of the period that the top spends outside each partition port
group, with the flow's new bounds on the top's side of the input
crossings, against the budgets in force::

   group     u_lookup0  u_lookup1  u_lookup2  u_lookup3  budget
   key_in    0.479      0.471      0.433      0.466      0.55
   cfg_in    0.418      0.381      0.434      0.403      0.50
   reset_in  0.267      0.294      0.248      0.262      0.35
   hit_out   0.213      0.258      0.209      0.226      0.35

Every share is within its budget (c05 had read up to 0.612).

The shift mode of flat timing first failed (``u_lookup0 scan_in: no setup
path through its ports``): the top's reference register, picked before the
shift SDC's case analysis, lost the scan paths into the partitions. The
script now picks it in the functional mode only (commit ecef6cf), and both
shift sessions then passed (setup +4,480 ps, hold +6.1 ps at FF).

Sign-off on the routed top before its ECO rounds (``--only
slack,clocks,electrical``)::

   PASS  electrical   13 of 13
   FAIL  slack        34 of 36: hold -1.3 ps at SS in both modes,
                      u_merge.action[34] to the action table's addr_in[1]
   PASS  clocks       16 of 16

That hold miss is the kind the top's ECO rounds mend; they were not run.

Picture
-------

The routed top before its ECO rounds (``runs/images/s07_daman_acl_route.png``),
drawn by ``flow/common/place_image.py`` from the base variant's final DEF
with the partition's abstract.
