b01: the bench's reset checks against the interface specification
===================================================================

The top-level bench (``tb/daman_acl_tb.sv``) turned some of its checks off
around each reset. This run compares every such exemption with what the
interface specification allows (Top-level ports, Registers, APB transfers,
Resets), narrows the ones that allowed more, shows each narrowed check
failing on a bad input, and runs the bench and its function checks again.
Bench at commit aa74257 (the frozen bench is de11bde's); Verilator 5.046,
one machine with 15 CPUs. The RTL, the constraints and the layouts are not
changed, and release 1.2's databases are not touched.

Exemptions
----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - exemption
     - before
     - what the specification allows
     - now
   * - ``out_hdr`` hold while ``out_valid`` is low
     - not judged from the fall of ``rst_n`` until the first header after
       the reset leaves, nor after power-up until the first header
     - a change only at the third edge after ``rst_n`` falls, to a header
       that the reset drops
     - judged at every edge from the third after power-up; at the third
       edge after a fall ``out_hdr`` may only hold or take the header due
       at the next edge, matched against that header's expected outcomes
   * - APB outputs during the APB reset
     - ``apb_pready`` judged from the third ``pclk`` edge after ``presetn``
       falls; ``apb_pslverr`` and ``apb_prdata`` not judged; the
       ``apb_prdata`` hold check off from the fall to the release
     - all three 0 from the third ``pclk`` edge after ``presetn`` falls;
       ``apb_prdata`` otherwise changes only with a read answer
     - all three judged 0 from that edge until the release is seen (the
       third edge after ``presetn`` rises); the hold check stays on,
       exempt only at the third edge after the fall
   * - the core reset as seen in the ``pclk`` domain
     - 35 ns after each edge of ``rst_n`` (and 10 ns after the setup edge
       of a STATUS read) left STATUS and the refusal of accesses open
     - seen from at most 3 ``clk`` cycles plus 3 ``pclk`` edges after each
       edge of ``rst_n``
     - open only until the third ``pclk`` edge after the edge plus 3
       ``clk`` periods, judged at the ``pclk`` edge that takes the access
       (the third edge after ``presetn`` rises for an access that the APB
       reset delays)
   * - CORE_RESET_SEEN after a write of 1
     - open while ``rst_n`` had an edge in the 35 ns before the setup edge
       or up to the end of the access
     - cleared at the edge that takes the write unless the core reset is
       seen at that edge
     - judged from that edge: 0, or 1 from the edge at which a later fall
       is seen at the latest, or 1 when the reset is seen at that edge
   * - CORE_RESET_SEEN after an APB reset
     - open until the next write of 1 when ``rst_n`` was low or had an
       edge in the 35 ns before ``presetn`` fell
     - ``presetn`` clears STATUS and does not change whether the core reset
       is seen; the bit is set again after the APB reset if the core reset
       is still seen (stated in the specification with this change)
     - judged from the core reset as seen at the first ``pclk`` edge after
       the APB reset (0 if not seen there, 1 if seen there or later)
   * - headers in flight at a core reset
     - may be missing, without a failure, up to the third edge after the
       fall; headers that leave are judged
     - may be lost
     - unchanged
   * - ``in_valid`` during and after a core reset
     - driven at random during the reset and low at the first three edges
       after it
     - ignored during the reset; must be low at those three edges
     - unchanged (stimulus, not an exemption)
   * - an access that ends before a later fall of ``rst_n``
     - left open
     - judged as a normal access
     - still left open when the fall comes in the 5 ns between the access's
       completing edge and the bench's model update, since the model has
       already taken the reset; listed as not narrowed

Bad inputs
----------

Five patches for sign-off's fault check (``tests/cases``, named in
``signoff/daman_acl.toml``), each caught by the changed bench (``faults``
5 of 5 at ``-j 4``) and run against the frozen bench with the same fault
entries:

.. list-table::
   :header-rows: 1

   * - bad input
     - changed bench
     - frozen bench
   * - ``out_hdr_loads_in_reset``: ``out_hdr`` loads the rewrite stage's
       output while the core is in reset
     - core_reset run, cycle 43,512 (the fourth edge after the fall):
       ``out_hdr`` changed with ``out_valid`` low
     - not caught
   * - ``out_hdr_cleared_by_reset``: the core reset clears ``out_hdr``
     - core_reset run, cycle 43,511 (the third edge): ``out_hdr`` changed
       with ``out_valid`` low
     - not caught
   * - ``prdata_kept_in_apb_reset``: the APB reset keeps ``apb_prdata``
     - apb_reset run, cycle 46,071: APB outputs during the APB reset,
       prdata 00000001
     - not caught
   * - ``core_reset_seen_late``: the core reset reaches ``pclk`` through
       three flops, one edge late
     - core_reset run, cycle 43,601: CORE_IN_RESET reads 1 with the core
       reset not seen
     - caught later, at cycle 85,356, by another check (a COMMIT cut off by
       the core reset ended without PSLVERR)
   * - ``status_set_in_apb_reset``: CORE_RESET_SEEN is set while the APB
       reset holds STATUS clear
     - apb_reset run, cycle 143 (after the power-up resets, released core
       first): CORE_RESET_SEEN reads 1, expected 0
     - not caught

One more patch was tried and is not caught by either bench, so it is not
among the fault entries: a write of 1 that clears CORE_RESET_SEEN even at
an edge at which the core reset is seen. At any edge before the last one at
which the reset is seen, the bit is set again at the next edge, and the
specification's bound does not tell the bench which edge is the last, so
the rule for that edge cannot be seen at the ports.

Function checks
---------------

``make test-function`` at ``-j 8``: partition lock, design, bench, coverage
and mutants pass; top lock 2 of 2, design 14 of 14, bench 16 of 16,
coverage 316 of 316 lines and 148 of 148 branches, mutants 30 of 30 (1
equivalent) and control 20 of 20 (1 equivalent, 2 set aside), faults 4 of
4 (the fifth entry was added after this run and passed in the run above). Bench figures are unchanged, since the stimulus is: 1,107.28 M
lookups/s, latency 12 cycles, 61,895 cycles (runs/signoff.csv holds the
same). ``make eco-ecn-function`` at ``-j 6`` on the patched copy (the ECN
patch refreshed to the changed bench and applied without fuzz): design 14
of 14, bench 16 of 16, coverage, mutants with seed 6 (the known partition
survivor, ``acl_best_way.sv`` line 43) and its fault case pass.

What the changed checks judged in the twelve runs (printed by the bench):

.. list-table::
   :header-rows: 1

   * - run
     - core resets
     - ``out_hdr`` took the dropped header / held
     - STATUS reads judged: CORE_IN_RESET / CORE_RESET_SEEN
   * - core_reset (seed 4)
     - 22
     - 22 / 0
     - 49 / 70
   * - both_resets (seed 6)
     - 4
     - 3 / 1
     - 18 / 16
   * - random (seed 11)
     - 1
     - 1 / 0
     - 4 / 5
   * - registers (seed 8)
     - 1
     - 0 / 1
     - 4 / 5
   * - the other eight
     - 0
     - 0 / 0
     - 2 to 3 / 1 to 3

Seed sweep
----------

The bench binary that sign-off built, changed and frozen, run on other
seeds: all nine tests with seeds 100 to 119 (180 runs each), and core_reset,
apb_reset, both_resets, registers and random with seeds 200 to 499 (1,500
runs each). Both benches give the same verdict on every run; no run that
the frozen bench passes fails the changed one. Both fail five runs, which
this change leaves alone:

- lookups, seeds 105, 114 and 115: the bench's own setup check, "the tie
  within a partition is not set up" (the stimulus did not build its tie
  case).
- both_resets, seed 441: ``presetn`` falls 0.9 ns before ``rst_n`` while a
  COMMIT's slot to action entry 0x089 is issued (edge 53,159). The APB
  reset ends the slot's tracking in the bench's model with the entry
  written, so the core reset that follows does not open the entry as old
  or new; the core reset acts at edge 53,166, before the slot reaches the
  action macro at rank 11. The later headers that take entry 0x089 leave
  with another action than the new entry's, as if the entry had kept its
  old value, which the specification allows (Resets: a COMMIT cut off by
  the core reset may or may not have written its entry). The bench's model
  is at fault on this order of the two resets; the old value was not
  checked against the headers.
- both_resets, seed 439: ``presetn`` falls 0.4 ns before ``rst_n`` while a
  staging word write is in flight; headers 2,000 cycles later leave with
  another redirect port than the model's. Not traced.

Gate-level simulation
---------------------

Sign-off's ``gatesim`` at ``-j 6`` with the changed bench, on the top's
synthesized netlist as ``make test-early`` builds it (the partition's
abstract from its legalized placement, ``-D abstract=`` as in that
target): all twelve runs pass from three random starts and from all ones
(12 of 12 synth items). The check's final-netlist item fails here, since
release 1.2's final databases are not on this machine: gate-level
simulation of the changed bench on the final netlists was not run, and
waits for the next sign-off of the layouts.
