# Daman-ACL

Daman-ACL is the egress VLAN and ACL classification stage of one 640 Gb/s
egress pipeline of a 5.12 Tb/s switch. It takes one 192-bit header vector per
cycle at 1.125 GHz, translates its VLAN, classifies it against 2,560 ternary
rules and applies the winning action (drop, DSCP and PCP remark, redirect),
with a fixed latency of 12 cycles. It is built in ASAP7 as a top level
(`daman_acl`) holding four placed copies of one hardened lookup partition
(`acl_lookup`), with OpenROAD-flow-scripts.

![routed top level](runs/images/daman_acl_route.png)

The top level as routed (run t06b): four partitions beside the spine, the
VLAN SRAMs in its south half and the action SRAM in its north half.

**Status: not signed off.** Both levels are routed to GDS with 0 router
violations and have had their sign-off runs. The partition's run ends
SIGNOFF OPEN: 25 checks pass, with setup (+22.0 ps) and hold (+15.4 ps) met
at every corner against the rebudgeted ports, and its own bench catching
every control mutant; nine slews over the limit and IR drop (0.581% against
0.4%) are open (run p05, on the layout of p04b). The reset and hit budgets
have since risen to 0.35 of the period, and sign-off's `sdc`, `constrained`
and `slack` pass on the same layout with the same slacks. The top's run
without the DRC deck passes setup (+34.5 ps), hold (+5.8 ps) at every
corner, the clock slews, IR drop (0.672% against 1.6%), LVS, equivalence and
the rest; two data slews (352 and 328 ps against 320 ps at SS) and the level
check, which waits for the partition, are open (run t06b). The top's DRC run
(the deck on 442 of the die's 2,208 windows, in a run of its own) finds no
marker beyond the rules that stock blocks break too. Flat timing across both
levels, with the nets through the partition pins now joined, meets setup
(+10.2 ps) and hold (+5.8 ps); one own target fails, the key crossing skew
of u_lookup0 at SS (44.6 ps against 44.4 ps, run c04). The partition's flow
now builds M3 rail ladders against the IR drop; its build p08c is routed
with 0 violations and meets the drop limit (0.337%) in sign-off's `ir`
check, but has not had the rest of its sign-off (run p08c). The RTL is frozen
at commit 96fccbb, with the outlines of both levels (partition die 142.614 x
228.69 um, top die 459.702 x 470.61 um; see the plan). Figures below come
from the sign-off runs p05 and t06b (flow and constraint files of commit
ccf0319), the own checks c04 (commit 356ceb5), the budget check of commit
d1882a0 and the flow run p08c (commit 6d20718); the records are in `runs/`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1,107 M lookups/s | 1,107.3 M lookups/s | bench `workload`, sign-off `bench` |
| latency | at most 14 cycles | 12 cycles | bench, every run |
| setup, SS 0.63 V 100 C, 888.89 ps | slack at least 0 | partition +22.0 ps; top +34.5 ps; flat +10.2 ps | sign-off p05, t06b; flat timing c04 |
| hold, every corner | slack at least 0 | partition +15.4 ps (FF); top +5.8 ps (FF); flat +5.8 ps (FF), hit crossing +8.0 ps | sign-off p05, t06b; flat timing c04 |
| slew | at most 320 ps (data), 60 ps (clock) | partition 9 data pins over at SS (worst 473 ps); top 2 data pins over at SS (352 ps), clock pins at most 52.6 ps at TT | sign-off p05, t06b |
| top port budgets | header in 400 ps, out 355 ps, APB 5 ns | constrained as limited; `sdc` and `constrained` pass | sign-off t05b |
| partition constraints | one set for all four copies, rebudgeted from flat timing | one set: key 55%, configuration 50%, reset 35%, hit 35% outside (first budgets 60%); `sdc`, `constrained`, `slack` pass on p04b | `constraints/`, runs c02, c04 |
| partition utilization | 56% starting figure | 57.8% as routed (56.0% at floorplan) | sign-off p04b, p05 |
| partition outline | about 1.6:1, pins on the spine edge | 142.614 x 228.69 um (1.604:1), 203 of 203 pins on the east edge | floorplan check |
| channels between partitions | at most 10 um | 8.91 um | floorplan check |
| top outline | near square | 459.70 x 470.61 um (1.024:1) | floorplan check |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as configured; `routing` passes at both levels | sign-off |
| static IR drop | 0.4% partition, 1.6% top | partition 0.581% (VDD), 0.516% (VSS) on p04b, 0.337% and 0.320% on p08c (ladders); top 0.672% (VDD) | sign-off p05, t06b; `power,ir` on p08c |
| DRC, LVS | clean | partition: 0 beyond the stock rules, LVS clean; top: 0 beyond the stock rules on 442 sampled windows, LVS clean | sign-off p05, t06b |
| power | recorded | partition 81.9 mW; top with four partitions 354.9 mW | sign-off `power`, p05, t06b |
| cells | about 93,000 as placed (plan) | partition 12,406 placed; top 21,812 placed; 38,961 logic cells over all levels | sign-off p04b, t05b (t06b is built on t05b's placement) |

## Open items

- Partition slews: nine pins at SS (worst 473 ps), on long nets from the
  port strip across the east way column, driven by hold buffers (BUFx2)
  that timing repair puts in front of them after design repair (run p05,
  layout of p04b). Design repair after the hold buffers (p05b) and buffering
  every net over 50 um (p05a) cost 40 and 107 ps of setup in the compare
  channel and were taken back. Swapping those drivers to a faster threshold
  voltage in place (no wire changed) took the worst from 473 to 400 ps only,
  so it was not kept. The flow's report of p08c shows 3 pins over (395 ps).
- Partition IR drop: 0.581% against 0.4% on p04b's layout, at the macro clock
  buffers (20 to 50 uW each) at the compare channel's row ends and its trunk
  buffer. A third M5 strap pair in the channel made the macro clock detour
  (p06). The flow now builds M3 rail ladders over the end caps of those row
  ends and beside each trunk buffer (p08c, routed, 0 violations, setup
  +21.5 ps in the flow's report), and sign-off's `ir` check on p08c passes:
  0.337% on VDD, 0.320% on VSS (run p08c). The rest of p08c's sign-off, its
  timing views and the top on them are not run yet, so the item stays open
  for the signed layout.
- Top data slews: header_rank[152] and [164] D pins at 352 and 328 ps at SS,
  each a 164 um net from one BUFx3 that global route's estimate kept inside
  the repair margin (run t06b).
- Top level check: open while the partition's run is not a PASS.
- Top DRC ran on a sample of 442 of the die's 2,208 windows, as the
  sign-off command draws them; the other windows were not checked.
- Crossing skew at the key crossing of u_lookup0 at SS: 44.6 ps against
  44.4 ps (run c04). With the nets through the partition pins joined, flat
  timing reads each partition's registers 7 to 11 ps later than before, and
  the top tree's trims, calibrated on the earlier reading, now leave this
  copy 0.2 ps over. A smaller trim for u_lookup0 needs the top's tree built
  again; not done.
- Flat timing before run c04 kept only one half of each net through a
  partition pin, which read the hit crossing's hold 30 ps low (-16.1 ps in
  c03). The top's flow still repairs that crossing with 30 ps more hold than
  the specification's, a margin that answered that reading; the views read
  the crossing 5 ps later than flat timing does. The other own checks pass:
  scan shift through the partition's 4 chains and the top's 20, the
  four-state simulation, flat timing in both modes at both corners, and 50
  of the 51 target checks.
- The partition's flow builds against the first port budgets, which are
  tighter at every port than the rebudget that sign-off and the delivered
  constraint set use: built against the rebudget (p05c), its placement
  spread the key nets, and the compare channel detoured them (setup
  -299.7 ps at global route).
- The top's tree trims each partition branch by a figure calibrated from
  the routed t05b (flat timing of c01), not computed in the flow; a change of
  the top's placement calls for new trims.
- The partition's own bench (tb/acl_lookup_tb.sv) is an extra bench of its
  sign-off: it catches the control mutant that the top's bench leaves
  (lookup_rank6 stuck at 1), but sign-off does not count extra benches at a
  release, where the control score would be 95%; CI's bench check runs only
  the top's bench.
- The ECO stage on the routed database (`flow/common/eco.tcl`) does not work
  with this router yet: its detailed route either starts at 379,244
  violations over the kept wires or routes the whole block again and loses
  setup (runs p04c-e, t04b). It is kept out of `make signoff`. Its
  incremental global route does not apply the flow's clock layers (M4 and
  up), which may explain the lost setup; not tried.
- The rows of runs/signoff.csv come from the recording runs of p05 and of
  t06b (the top's with every check but drc); the record check compares later
  runs with them.
- Every open sign-off item stands in `signoff/pending` with its figure.
- The locked planned sizes (`cells`) are 40,000 for the partition and 26,000
  for the top, twice the plan's estimates; the size check passes against
  them.

## Repository

| path | contents |
|---|---|
| `doc/` | plan (the specification with floorplan and clocking), interface, design review |
| `rtl/` | SystemVerilog RTL of both levels, SRAM and synchronizer wrappers |
| `model/` | reference model of the lookup, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `constraints/` | SDC by mode and level, in ps; partition port budgets |
| `flow/` | ORFS configuration and hook scripts for each level, shared scripts |
| `signoff/` | sign-off configuration and locked limits of each level, pending list |
| `scripts/`, `tests/cases/` | own checks and the bad inputs they are seen to fail on |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, and the ASAP7 kit of the flow.

## Use

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, bench and mutants at both levels; the partition through global placement with the early sign-off checks and the floorplan check; the early checks of the top on its synthesized netlist |
| `make acl_lookup-place`, `make daman_acl-place` | a level through placement, under `build/flow/` |
| `make checks` | the own checks: scan shift simulation through every chain, four-state simulation, flat timing across both levels, targets that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks |

`build/` holds every output and is not committed.
