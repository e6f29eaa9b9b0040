t10: port skew read again, and a port register balance at the clock tree
========================================================================

t08 missed the clk port skew limit (56.1 ps against 44.4 ps at SS, 28 of
392 registers over). The two attempts of t08's record were judged at
global route with a script that read the stage's guides (read_guides) and
then estimate_parasitics -global_routing. That script is wrong for this
purpose: read_guides gives no wire to the nets, so every net without a
fresh route was timed with no wire at all::

   Net net7735
    Pin capacitance: 3.35-4.53
    Wire capacitance: 0.00

The same net after a fresh global_route in the session has 21.4 fF of wire.
The earlier judgements (no leaf nearer the mean; the branch buffer of t09
no better) and the figure of "a 104 um branch" behind the late registers
rest on it and are withdrawn.

What sign-off measures
----------------------

Reading t08's sign-off arrivals (timing/func/SS/sta.tsv) gives the check's
figures exactly: the mean is taken over all 3,378 clk register clock pins
(497.0 ps), not over the port registers alone (474.9 ps). Against it the
28 misses are:

- out_valid, 56.1 ps late, on a leaf 104 um from its branch buffer
  (clkbuf_leaf_9_clk_regs, with a dummy load from the tree builder);
- 27 header registers behind the clock gate _18493_, 44.5 to 45.8 ps
  early.

With a fresh global route per session, arrivals at global route followed
sign-off's extraction within -20 to +8 ps (5.8 ps standard deviation) on
the port registers.

A trial on t08's clock tree database with a fresh global route (out_valid
against the mean of all clk registers, ps):

.. list-table::
   :header-rows: 1

   * - out_valid clocked from
     - global route
   * - its leaf (as built)
     - +41.5
   * - the leaf's input net, directly
     - -13.9
   * - a BUFx4 on the leaf's input net, at the register
     - +29.3
   * - a BUFx12f on the leaf's input net, at the register
     - +14.1
   * - a BUFx12f on the net one level up
     - -59.5

The step
--------

A post-tree step (not committed, see below) routes the placed
design globally, times the clk registers on that route, and then gives
each port register over 30 ps late a BUFx12f of its own on its leaf's input
net, and each leaf whose port registers are over 30 ps early a BUFx4
behind its driver for all its sinks. On t08's placement::

   Port register balance, as built: 389 clk port registers from -54.0 to
   +42.4 ps of the mean clock arrival (468.7 ps).
   1 late port registers of clknet_leaf_9_clk_regs on a buffer of their own
   21 leaves with early port registers behind a buffer
   Port register balance, after 22 buffers: 389 clk port registers from
   -28.0 to +21.6 ps of the mean clock arrival (471.3 ps).

The tree stage took 9.5 minutes instead of 6.2. The global route that
followed met setup by +8.3 ps and hold by +20.0 ps in the flow's own
figures. The detailed route was killed by the kernel for memory (26 GB,
with the clean run and the partition's ECO beside it), so the step has no
routed result.

A first version of the step delayed the ungated register tree. Its premise
came from the wrong script above: with correct parasitics the ungated and
gated registers' means lie 9.7 ps apart after routing, and the trunk
repeater that the tree builder's clock net repair inserts was not the
cause. That version was dropped.

Outcome
-------

The clean run s01 meets the limit without the step (27.6 ps), on a new
placement of the top, so the miss of t08 depended on its placement. The
step is not in the flow at release 1.0 and its script is not committed:
it would hold the limit on any placement, but it has no routed result yet. The branch delays of the partitions show a
similar coarseness: a delay buffer (about 25 ps) is coarser than the
pin buffer's range, which left u_lookup3 12 to 17 ps from its target in
s01 and in this run.
