t12: clock gates split along the spine (rejected)
=================================================

The top's worst setup path at sign-off is the in_valid port into the
enable of the clock gate ``_18493_`` (+25.1 ps in t11), and flat timing
misses it by 12.9 ps (s01). Synthesis gives each enable one gate; that
gate drives 193 header registers spread from y 44 to 346 um along the
spine, the tree builder hangs five buffer levels below it, and the gate is
clocked at 243 ps against a register mean of 476 ps at SS. The other eleven
large gates (one per header rank, 192 to 304 registers each) are built the
same way.

Idea
----

Split every gate with more than 48 registers before the tree: its
registers, in order along the spine, cut into groups of at most 48, and
each group gets a copy of the gate at its centre on the same clock, enable
and test enable nets. The trees below the gates become shallower, so each
gate is clocked later and its enable has more of the period.

Run
---

s01's placed top (0e51f19's flow with s01's branch trims), a hook script
ahead of the macro clock pins in the tree hook (not committed), clock tree
and global route at 4 threads. Timed on placement estimates after the tree
(the flow's own libraries and SDC, SS)::

   [INFO FLW-9261] Split 12 clock gates over 48 registers into 49 more gates.
   [INFO FLW-9253] 9 delay buffers ahead of the register tree; mean register arrival 533.6 ps against 520.9 ps needed.

.. list-table::
   :header-rows: 1

   * -
     - s01
     - t12
   * - clock gates
     - 17
     - 66
   * - gate clock arrival, SS (ps)
     - 297 to 462
     - 419 to 475
   * - worst gate enable slack after the tree (ps)
     - +11.7 (_18493_)
     - +12.8 (_18493__split_4), +17.9 (_split_3), +120.1 (_18493_ itself)
   * - setup / hold after the tree (ps)
     - +11.2 / +2.1
     - +5.1 / -3.2
   * - setup / hold at global route (ps)
     - +6.9 / +20.0
     - +10.3 / +17.6
   * - hold buffers after the tree
     - 6,717
     - 6,562

Outcome
-------

The gates are clocked up to 120 ps later, but the in_valid enable now has
to reach the copies at the north end of the strip, up to 250 um from the
port, and the worst enable path gains 1.1 ps. The register tree also became
shallower than the macro branches can reach, so nine delay buffers (four in
s01) went in front of it. The split is not in the flow.

The path meets at sign-off (+25.1 ps in t11). Flat timing misses it because
its port delays count from the mean over every register of the assembled
design, the partitions' 4,200 included: 550.9 ps at SS in s01, against the
top's own 476.5 ps at sign-off. The same reference moves the func-mode
path from scan_in[3] to out_hdr[35] (-10.3 ps flat). Both stay listed misses
of the flat check.
