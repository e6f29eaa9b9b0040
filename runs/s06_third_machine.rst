s06: clean rebuild of commit 5e6bc8e on a third machine
=======================================================

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=12`` from a fresh clone of
commit 5e6bc8e, with an empty build folder and HOME, on a third machine
(15 CPUs, 47 GB), as a new user would run it. It took 3 h 32 min and
exited 2. This record is written from the lines that run printed. Its build
was not kept, so nothing below was read again from its databases.

Partition
---------

The partition took s03's route (the router's passes left 6,370, 1,400,
966 ... violations), not s05's, and came out with s04's figures::

   SIGNOFF PASS acl_lookup: 28 passed; record 17 of 17
   setup +22.3 ps, hold +19.5 ps at FF, IR 0.337%, 12,371 cells

Top
---

Although the partition was s04's, the top's branches landed at other
targets than in s04, so the top's own flow also differs between machines::

   u_lookup0 clocked at 396.8 ps against 396.5 ps   (s04: 404.5 against 400.9)

The three ECO rounds took the flow's hold slack from -41.3 to +4.4 ps, then
+6.3 and +6.3 ps (flow SDC). Sign-off::

   FAIL  record       17 of 18 items passed
           fail cell_area_um2: 3213.7, recorded as 3110.9 (within 62.2)
   SIGNOFF FAIL daman_acl (not signed off): 28 passed; failed: record

Every limit passed: setup +15.3 ps, hold +10.0 ps at FF, port skew 24.3 ps,
IR 0.802%, DRC on 442 windows and LVS clean, 23,503 cells. The cell area is
3.3% over the recorded figure, which s05 set 3.4% under s04's.

Own checks
----------

Scan shift (21 of 21) and the four-state simulation (9 of 9) passed. Flat
timing and the targets failed::

   FAIL func slow setup: WNS -6.9 ps, TNS -14.1 ps, parasitics extracted
   FAIL skew/slow/u_lookup0/key: 50.1 ps between launch and capture registers, at most 44.4
   FAIL skew/slow/u_lookup0/hit: -46.7 ps between launch and capture registers, at most 44.4
   targets: 49 passed, 2 failed

The flat setup miss runs from ``in_hdr[111]`` to ``header_rank[111]``.
After the 400 ps input delay the path spends 313 ps inside the die, through
three hold buffers (BUFx2_R, 36 to 81 ps each) and two BUFx16f wire
buffers. Its launch reference is 560.3 ps, the mean clock arrival of the
whole assembled block, and its capture clock 478.7 ps. Sign-off counts the
same budget from the top's own registers and passes it.

The trim advice on this layout was -8, -14, -7 and -39 ps, against the
flow's 18, 6, 4 and -17 ps: the hand-set trims of u_lookup0 miss the
crossing skew bound by 5.7 ps on a third top placement.

What it shows
-------------

- The status that s04 and s05 gave holds for s04's machine alone. On this
  machine the partition came out as in s04 and the top did not.
- Both levels' layouts depend on the machine, the partition's from its
  detailed route on and the top's at the latest from its clock tree (the
  branch arrivals above).
- The crossing trims and the header input path are too close to their
  bounds for a layout that moves by that much.
