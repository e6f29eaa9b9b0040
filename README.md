# Daman-ACL

Daman-ACL is the egress VLAN and ACL classification stage of one 640 Gb/s
egress pipeline of a 5.12 Tb/s switch. It takes one 192-bit header vector per
cycle at 1.125 GHz, translates its VLAN, classifies it against 2,560 ternary
rules and applies the winning action (drop, DSCP and PCP remark, redirect),
with a fixed latency of 12 cycles. It is built in ASAP7 as a top level
(`daman_acl`) holding four placed copies of one hardened lookup partition
(`acl_lookup`), with OpenROAD-flow-scripts.

![routed top level](runs/images/daman_acl_route.png)

The top level as routed (run t05): four partitions beside the spine, the
VLAN SRAMs in its south half and the action SRAM in its north half.

**Status: not signed off.** Both levels are routed to GDS with 0 router
violations and have had their sign-off runs. The partition's run ends
SIGNOFF OPEN: 26 checks pass, with setup (+22.0 ps) and hold (+15.4 ps) met
at every corner; nine slews over the limit and IR drop (0.581% against 0.4%)
are open (run p04b). The top's run without the DRC deck passes setup
(+23.6 ps), IR drop (0.659% against 1.6%), LVS, equivalence and the rest;
hold misses by 14.2 ps at FF on 7 endpoints, one data slew and eight clock
slews are over; its DRC run (the deck on 442 of the die's 2,208 windows,
26 minutes) finds no marker beyond the rules that stock blocks break too
(run t05). The RTL is frozen at commit 96fccbb,
with the outlines of both levels (partition die 142.614 x 228.69 um, top die
459.702 x 470.61 um; see the plan). Figures below are from commit 43d443b (top,
run t05b) and f017bca (partition, run p04b, whose flow is unchanged since); the
records are in `runs/`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1,107 M lookups/s | 1,107.3 M lookups/s | bench `workload`, sign-off `bench` |
| latency | at most 14 cycles | 12 cycles | bench, every run |
| setup, SS 0.63 V 100 C, 888.89 ps | slack at least 0 | partition +22.0 ps; top +23.6 ps | sign-off p04b, t05b |
| hold, every corner | slack at least 0 | partition +15.4 ps (FF); top -14.2 ps at FF (7 endpoints), met at SS and TT | sign-off p04b, t05b |
| slew | at most 320 ps (data), 60 ps (clock) | partition 9 data pins over at SS (worst 473 ps); top 1 data pin (338 ps) and 8 clock pins at TT (80 ps) | sign-off p04b, t05b |
| top port budgets | header in 400 ps, out 355 ps, APB 5 ns | constrained as limited; `sdc` and `constrained` pass | sign-off t05b |
| partition constraints | one set for all four copies | one set, first budgets 60% outside; rebudget not done | `constraints/` |
| partition utilization | 56% starting figure | 57.8% as routed (56.0% at floorplan) | sign-off p04b |
| partition outline | about 1.6:1, pins on the spine edge | 142.614 x 228.69 um (1.604:1), 203 of 203 pins on the east edge | floorplan check |
| channels between partitions | at most 10 um | 8.91 um | floorplan check |
| top outline | near square | 459.70 x 470.61 um (1.024:1) | floorplan check |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as configured; `routing` passes at both levels | sign-off |
| static IR drop | 0.4% partition, 1.6% top | partition 0.581% (VDD), 0.516% (VSS); top 0.659% | sign-off p04b, t05b |
| DRC, LVS | clean | partition: 0 beyond the stock rules, LVS clean; top: 0 beyond the stock rules on 442 sampled windows, LVS clean | sign-off p04b, t05b |
| power | recorded | partition 81.9 mW; top with four partitions 354.9 mW | sign-off `power` |
| cells | about 93,000 as placed (plan) | partition 12,406 placed; top 21,812 placed; 38,961 logic cells over all levels | sign-off p04b, t05b |

## Open items

- Top hold: -14.2 ps at FF on 7 endpoints, the partitions' hit outputs into
  the spine's merge registers (run t05b); flat timing with extracted
  parasitics reads -42.5 ps there (run c01). The top's tree places each
  partition's clock pin early by the partition's slow-corner insertion delay
  (166 ps); at the fast corner that is too much, and the hit crossing's skew
  is 56.4 ps against 44.4 ps in u_lookup0. Not yet mended.
- Top slews: one data pin at 338 ps (SS) and eight clock pins at 80 ps (TT)
  over the limits (run t05b).
- Top DRC ran on a sample of 442 of the die's 2,208 windows, as the
  sign-off command draws them; the other windows were not checked.
- Partition slews: nine pins at SS (worst 473 ps), on nets that detailed
  routing made much longer than global route estimated (run p04b).
- Partition IR drop: 0.581% against 0.4%, at the macro clock buffers in the
  compare channel. Denser M5 straps congested the channel (p04a) and denser
  M6 straps did not lower it (p04b); the cause is not found.
- The ECO stage on the routed database (`flow/common/eco.tcl`) does not work
  with this router yet: its detailed route either starts at 379,244
  violations over the kept wires or routes the whole block again and loses
  setup (runs p04c-e, t04b). It is kept out of `make signoff`.
- The top's rows in runs/signoff.csv come from a recording run of t05b
  with every check but drc (`--record`); the record check compares later
  runs with them.
- Own checks (run c01): scan shift through the partition's 4 chains and the top's 20, the four-state
  simulation, flat timing at the slow corner and in shift mode, and 49
  target checks pass; flat timing in func mode at the fast corner and the
  crossing skew of u_lookup0 and u_lookup1 at the fast corner fail, as above.
- The partition's port budgets have not been rebudgeted from flat timing.
- One mutant of the partition survives (`lookup_rank6` stuck at 1): it only
  makes the hit outputs non-zero in idle cycles, which the top ignores, and
  the testbench sees the partition only through the top's ports. A
  partition-level check of the rule that the hit outputs are 0 outside a
  lookup would catch it; none exists yet.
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
