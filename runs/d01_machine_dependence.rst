d01: why the layout depended on the machine
===========================================

Runs s05 and s06 rebuilt the same commit on two machines and got two
partition routes (the router's first pass left 6,243 and 6,370
violations), and s06's top differed from s04's on the same partition. Here
the partition ran from synthesis to the end of the router's first pass
under one changed condition at a time, on one machine (15 CPUs, AMD EPYC
with AVX2 and FMA), from clean clones of commit 5e6bc8e with empty build
folders and HOMEs. Each stage's database was written as DEF and compared
line by line with the checkout path masked (the source attributes carry
it), as were the netlists, the global route guides and, where the DEFs
agreed, the database files themselves.

.. list-table::
   :header-rows: 1

   * - run
     - condition
     - against e1
     - first router pass
   * - e1
     - 4 threads on 4 CPUs (taskset), path /work/e1
     - (reference)
     - 6,370
   * - e2
     - 4 threads on 7 CPUs
     - database files equal at every stage
     - 6,370
   * - e3
     - a path 13 characters longer
     - DEF equal at every stage, guides equal
     - 6,370
   * - r3, r4
     - e1's global route, routed at 3 threads, and at 4 threads on one CPU
     - same input
     - 6,370, 6,370
   * - e4
     - one more environment variable (``GLIBC_TUNABLES``)
     - DEF equal to 4_1_cts, database files differ from 2_1_floorplan on;
       at 5_1_grt the supply nets list eight endcap pins in another order
     - 6,243
   * - g1, g2
     - global route again from e1's 4_1_cts, without and with that variable
     - 5_1_grt equal to e1's
     -
   * - g3
     - global route again from e4's 4_1_cts
     - 5_1_grt equal to e4's
     -

The thread count, the CPU count, the run's speed and the checkout path did
not change the route, and the global route stage gave the same result for
the same database every time. What differed was the database that e4 took
into it, from the floorplan on, in something that DEF does not show. Forty
instances and forty nets created on each 2_1_floorplan took these ids::

   e1, e2   instances 7800 7798 7801 7799 7797 6731 7806 ...
   e4       instances 7801 7799 7797 7800 7798 6731 7806 ...

The five freed ids are those of the tie cells and nets that
``flow/common/scan_swap.tcl`` removes from the clock gates' test enables,
and it removed them in the order of their sorted object handles, that is of
their memory addresses. The addresses follow everything the process
allocated before, the environment and the paths among it, so one more
environment variable or a longer path can change the order. The ids that
the next repairs then take follow that order, and with them the order in
which later steps visit cells and pins. The floorplan step alone, run again
with the script of 5e6bc8e and with the script sorted by name::

   script        no extra variable (6 runs)   X=1, a 29-, a 64-character variable,
                                               GLIBC_TUNABLES (1 run each)
   by handle     7801 7799 7797 7800 7798     7800 7798 7801 7799 7797
   by name       7801 7800 7799 7798 7797     7801 7800 7799 7798 7797

s01 to s06 each took one of the two orders, which machine and environment
decided, and with it one of the two routes.

The top had the same fault in ``flow/daman_acl/regions.tcl``, which sorted
the handles of the fence's 272 registers. Two top runs to the clock tree
that differed in CPU count and path (t1 and t2, see t16) listed them in two
orders, and detailed placement then put 7,954 of 25,175 cells elsewhere.
With the names sorted, two such runs (t3 on 15 CPUs at /work/t3, t4 on 6
CPUs at a path 13 characters longer) gave equal databases through the
clock tree stage, branch targets included.

With the fix (commit 7a6e948), two runs from synthesis to the first router
pass, n1 (4 CPUs, path /work/n1) and n2 (4 other CPUs, one more
environment variable, a path 17 characters longer), gave equal DEFs at
every stage, equal guides, the same ids for new objects at 4_1_cts, and
6,370 violations after the first pass each.

Fix
---

Both scripts now sort by name (n1 and n2 above). ``OMP_NUM_THREADS`` follows
``FLOW_THREADS``, though no OpenMP step was found to depend on it. ``make
signoff`` writes ``build/manifest.txt`` first (commit, tool versions and
binary hashes, a hash of the flow scripts, the CPU model and flags, the CPU
counts and thread settings), so that two builds that differ can be told
apart by what they ran on.

A first reading of e4 put the difference down to glibc's FMA maths
routines, which the tunable switches off (a test program did get other
results from them), and the flow pinned them for a while. Runs g1 to g3
showed that the routines change nothing here; the pin was withdrawn.
