Design review
=============

The plan was reviewed before design work by reading it against the
statement of work and working concrete cases through it by hand. Each finding
below was shown by a failing case and fixed in the plan or the specification.
Each but R15, a rule for software, is covered by a testbench run or a flow
run. Bench runs are named by their ``+test`` argument in
``designs/daman_acl.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Lookups A and B back to back in one bucket, A with L4 port 80 and B
       with 443, a way matching port 80 only. With the key copy at rank 6
       alone, A's rows are compared against B's key and A misses.
     - high
     - A 128-bit key register at rank 7 in the compare channel feeds the
       comparators. The range results and the header and VLAN carry
       registers are listed in the pipeline.
     - bench ``lookups`` (back to back in one bucket and across buckets),
       ``workload``
   * - DR2
     - ``rst_n`` alone after an odd number of APB accesses: the core half
       of a toggle is cleared and the ``pclk`` half is not, so a held
       COMMIT is replayed into row 0 and later reads return the previous
       access's data.
     - high
     - Each synchronized reset is synchronized into the other domain. Both
       halves of both toggles and the holding registers are cleared while
       either reset is seen. Accesses during a core reset end at once with
       PSLVERR. Minimum reset 4 ``pclk`` cycles.
     - bench ``core_reset``, ``apb_reset``, ``both_resets``
   * - DR3
     - ``rst_n`` falls just before an edge: the asynchronously cleared
       synchronizer output reaches some output registers before the edge
       and ``out_valid`` after it, so one header leaves partly cleared.
     - medium
     - Both edges of both resets are synchronized by plain flops, so reset
       reaches every register on one edge as a timed path.
     - bench ``core_reset`` (random phases, mid-traffic, during a slot);
       reset paths timed by sign-off
   * - DR4
     - A COMMIT that removes a rule completes at cycle c, the idle cycle
       comes at c + 63 and a core reset at c + 30 drops the write. The
       rule stays valid and software cannot know.
     - medium
     - A COMMIT completes only after its macro has been written. One that a
       core reset cuts off ends with PSLVERR, and STATUS has a sticky
       core-reset-seen bit in the ``pclk`` domain.
     - bench ``ordering`` (idle cycle at its latest), ``core_reset``
   * - DR5
     - 20,000 cells in 1,000 um2 is 0.05 um2 a cell, below the smallest
       inverter once the scan flops are counted, so the outline is not at
       56%.
     - medium
     - The partition is sized from about 1,700 um2 of cells (about 132 x
       212 um) and set again from the first synthesis.
     - cell and area count of the first synthesis, in ``runs/``
   * - DR6
     - A partition draws about 55 mW in 0.027 mm2. Scaling a known ASAP7
       result gives 1.65% of drop at the top, above a 1.5% share.
     - medium
     - The split is 0.4% in the partition and 1.6% at the top, with bumps
       at about 40 um pitch over the partitions fed on the M9 straps.
     - sign-off ``ir`` at both levels with the bump map as power sources
   * - R1
     - ``presetn`` alone while a COMMIT is armed: the reset clears only the
       toggles, the armed COMMIT survives and its completion flips the
       response toggle during the next access, which then ends with the
       wrong data or before its write.
     - high
     - The APB reset, as seen in the ``clk`` domain, cancels an armed
       COMMIT that has no slot yet and suppresses the response of a slot
       already issued.
     - bench ``apb_reset`` (COMMIT armed, access right after the reset)
   * - R2
     - CTRL.ENABLE written while headers are in flight: if the VLAN stage
       and the action stage read ENABLE at different ranks, a header leaves
       half processed.
     - medium
     - ENABLE is sampled with each header at rank 1 and carried to rank 12.
       The ranks at which DEFAULT_ACTION, the range checkers and the bucket
       selects are used are specified.
     - bench ``enable``
   * - R3
     - After a reset the logic stays in reset for two or three cycles
       after the pin rises. An APB write in the first ``pclk`` cycle could
       complete with no effect, and a header in the first ``clk`` cycle is
       lost without notice.
     - medium
     - ``apb_pready`` is low while the APB reset is seen, and an access held
       across it is served afterwards. ``in_valid`` must be low at the
       first three edges after ``rst_n`` rises.
     - bench ``apb_reset``, ``core_reset`` (first access and first header
       after each reset)
   * - R4
     - The partition's ``rst_n`` port, with 60% of the period outside,
       fanned out to 1,050 synchronous-reset registers and was folded into
       the compare logic. Placement missed by 65.7 ps on these paths alone.
     - medium
     - The reset is registered once at the partition pin. The partition
       leaves reset one cycle later, which the interface allows.
     - run p01; bench ``core_reset`` and ``both_resets``
   * - R5
     - The best of ten ways as a tree of 12-bit compares after the match
       registers came out at -2.7 ps at rank 9 before wires were counted.
     - medium
     - The pairwise priority order of the ways is registered at rank 8,
       beside the priority macro, so rank 9 is a one-hot select. Ranks,
       latency and ports are unchanged.
     - bench ``lookups`` (ties within and across partitions, WAYS-wide rows)
   * - R6
     - Buffers that repair adds after global placement had their supply pins
       on no net until the flow's final report: 4,308 pins at placement.
     - medium
     - The supplies are joined after global placement, resizing and the
       clock tree.
     - floorplan check ``grid/supply_pins`` in CI
   * - R7
     - An abstract of the placed partition carried its unbuffered clock net
       as a 650 ps clock path, so every hit crossing at the top looked 650
       ps early.
     - medium
     - The top reads an abstract written after the partition's clock tree.
     - top placement and flat timing
   * - R8
     - Macro origins on the row grid left every macro pin off the M4 track
       grid, and detailed routing stopped with DRT-0255 on all eleven macro
       pin edges.
     - high
     - Macro origins are snapped to the M4 track grid.
     - partition routing run; floorplan check
   * - R9
     - The partition's fast timing view carries one clock-to-output arc a
       pin, its latest, so the top read the hit outputs 17 ps (and the
       whole crossing 28 ps) later than the partition's netlist does: hold
       at the hit crossing read -14.2 ps on the views and -42.5 ps in flat
       timing at FF (runs t05, c01).
     - high
     - The top's flow repairs the hit crossing with 30 ps more hold
       uncertainty than the specification's; flat timing with both
       netlists is the judge at FF. Most of the difference was flat
       timing's own (R12): with the nets joined, the views read the
       crossing 5 ps late (run c04).
     - flat timing func fast; top sign-off ``slack``
   * - R10
     - The top's partition branches, tuned on placement estimates, came out
       of routing with the west pair's registers 42 to 56 ps ahead of the
       spine's hit registers at FF, where delay buffers gain more than the
       register tree's wires: crossing skew 56.4 ps against 44.4 ps (run
       c01).
     - medium
     - The tree stage times each copy's branch from the built tree's key and
       hit register arrivals and the partition's own insertion at SS and
       FF, for the smallest worst skew over both corners. Hand-set trims
       (run s04: worst 27.9 ps) missed on a third placement (run s06:
       50.1 ps), so none remains. Routing moved the estimate again (run
       s08: -71.9 ps), so the ECO rounds balance the crossings once more on
       the routed layout (run s09, second round: worst -36.1 ps; release
       1.2's run s10, third round: worst 28.8 ps, 53 of 53 targets).
     - targets ``skew/*`` from flat timing
   * - R11
     - The testbench saw the partitions only through the top's ports, so a
       partition whose hit outputs were non-zero outside a lookup
       (``lookup_rank6`` stuck at 1) passed every test.
     - medium
     - A partition testbench (tb/acl_lookup_tb.sv) checks the hit outputs
       at the partition's own ports against the interface's rule; sign-off
       refused a check that reaches into the top's hierarchy.
     - partition sign-off ``mutants`` (control mutants 20 of 20, runs c02, p05)
   * - R12
     - Flat timing kept one half of every net through a partition pin:
       sta holds one parasitic network for each top-level net, so the
       partition's SPEF and the top's overwrote each other there. The hit
       crossing read -16.1 ps of hold at FF (run c03) where the joined nets
       read +8.0 ps, and the partitions' clocks read 7 to 11 ps early.
     - high
     - Flat timing joins both halves of those nets (scripts/stitch_spef.py)
       and reads them last; the reset and hit budgets were set again from
       the joined nets.
     - flat timing, and its bad input with one port net taken out (run c04)
   * - R13
     - Neither level's sign-off judged the nets through the partition pins:
       the partition is signed with each input driven by one buffer, and
       the top saw those pins through a timing model with no slew limit.
       Flat timing of the routed levels read 156 leaf pins on those nets
       over the 320 ps data limit at SS, worst 594.7 ps at the first
       buffer behind an input pin (runs p05 and t06b, read in run c05).
     - high
     - The partition's timing views carry the specification's data slew
       limit as their default, so the top's repair and sign-off hold every
       partition pin to it; flat timing holds every leaf pin on those nets
       to it.
     - flat timing ``slew across the partition pins``, and its bad input
       with the top's buffers weakened; top sign-off ``electrical``
   * - R14
     - The partition's M3 rail ladder at the west row ends beside the third
       way column ran from the lowest to the highest rail end of its group,
       across both macros and the priority macro between the groups: six
       shorts to their M3 obstructions, which the flow's detailed route did
       not count (run p08c, sign-off ``routing``).
     - high
     - After detailed route the flow cuts the pieces over macros, an ECO
       that touches no signal wire, and stops (FLW-9304) if any M3 power
       stripe still reaches over a macro. Ladders drawn only over the
       rails before global route gave another global route and 13 routed
       slews against 3 (runs p09a, p09b), so the routed layout is kept.
     - CI's floorplan test (the guard stops on the untrimmed ladders and
       passes after the trim); partition sign-off ``routing`` (run p08e)
   * - R15
     - Way w of a bucket holds valid rule A, whose action drops and
       redirects. Software replaces it with rule B in the install order:
       value and mask first, priority row last. Between the two COMMITs the
       way holds B's value and mask under A's valid bit, priority and
       action, so headers that match B leave with A's action for the
       hundreds of cycles that software takes to stage and commit the row.
     - medium
     - The specification states that a rule in an occupied way is replaced
       by removing it first: priority row with the valid bit clear, then
       value and mask, then the priority row. The hardware writes each
       entry as committed and is unchanged.
     - the rule in the interface specification (Table writes). The bench's
       random table updates write value and mask whatever the way's valid
       bit, and every header is checked against the tables as they stand;
       no run follows the order that the rule sets.
