d01: what makes the layout depend on the machine
================================================

Runs s05 and s06 rebuilt the same commit on two machines and got two
partition routes (the router's first pass left 6,243 and 6,370
violations), and s06's top differed from s04's on the same partition. Here
the partition ran from synthesis to the end of the router's first pass
under one changed condition at a time, on one machine (15 CPUs, AMD EPYC,
with AVX2 and FMA), from clean clones of commit 5e6bc8e with empty build
folders and HOMEs. Every stage's database was written as DEF and compared
line by line with the checkout path masked (the source attributes carry it),
as were the netlist and the global route guides.

.. list-table::
   :header-rows: 1

   * - run
     - condition
     - databases against e1
     - first router pass
   * - e1
     - 4 threads on 4 CPUs (taskset), path /work/e1
     - (reference)
     - 6,370
   * - e2
     - 4 threads on 7 CPUs
     - equal at every stage (netlist to global route, guides)
     - 6,370
   * - e3
     - 4 threads on 4 CPUs, a path 13 characters longer
     - equal at every stage
     - 6,370
   * - r3
     - e1's global route, routed at 3 threads
     - same input
     - 6,370
   * - e4
     - as e1, with glibc's FMA and AVX maths routines switched off
       (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4,-AVX,-AVX512F``)
     - equal to 4_1_cts; at 5_1_grt the supply nets list eight endcap pins
       in another order, the guides are equal
     - 6,243

The thread count, the number of CPUs that a run may use and the checkout
path change nothing. The maths routines do: glibc picks, at run time, FMA
versions of exp, log, pow, sin and the like on a CPU that has FMA and AVX2,
and these round some results differently (a test program that hashed 20
million results of each function gave other hashes for all six with the
tunable set). With the baseline routines this machine gives the route that
s05 gave on its machine; with the FMA routines it gives s03's, s04's and
s06's. A machine's CPU model therefore decides the route. s01 and s02
(6,243) and s03 and s04 (6,370) came from one machine at other commits, so
that pair does not contradict it, but which CPU each machine had was not
recorded.

Fix
---

Both levels' flows now export ``GLIBC_TUNABLES`` with those features off,
so every tool of the flow runs the baseline routines that every x86-64 CPU
has, and ``OMP_NUM_THREADS`` equal to ``FLOW_THREADS``. ``make signoff``
writes ``build/manifest.txt`` first: commit, tool versions and binary
hashes, a hash of the flow scripts, the CPU model and its vector flags, and
the CPU counts, so that two builds that differ can be told apart by what
they ran on.
