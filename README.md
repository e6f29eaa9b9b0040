# Daman-ACL

Daman-ACL is the egress VLAN and ACL classification stage of one 640 Gb/s
egress pipeline of a 5.12 Tb/s switch. It takes one 192-bit header vector per
cycle at 1.125 GHz, translates its VLAN, classifies it against 2,560 ternary
rules and applies the winning action (drop, DSCP and PCP remark, redirect),
with a fixed latency of 12 cycles. It is built in ASAP7 as a top level
(`daman_acl`) holding four placed copies of one hardened lookup partition
(`acl_lookup`), with OpenROAD-flow-scripts.

![routed top level](runs/images/daman_acl_route.png)

The top level as routed after the ECO rounds on the clean run's build
(run t14): four partitions beside the spine, the VLAN SRAMs in its
south half and the action SRAM in its north half.

**Status: the partition is signed off; the top is not (one open item, the
clk port-register skew).**

`make signoff` ran from a clean checkout of commit aa864c5 with an empty
build folder (run s02, 218 minutes to the end of the top's sign-off, then
the own checks). Both levels were built from synthesis to GDS with the ECO
stage as a stage of the flow. Afterwards, on s02's build, the ECO stage was
mended and run twice more on the top (runs t13 and t14; t14 with the
flow and ECO script of commit 5b3b5f3, which later commits change only in
records, documents and the pending list). The figures below come from that build: the
partition's from s02 (commit aa864c5), the top's from t14, the last of the
rounds. The flow as now committed (the mended ECO script, three rounds at
the top) has not yet been run whole from a clean checkout.

- Partition: **SIGNOFF PASS** (28 passed) in s02's `make signoff`, and
  again in a whole `--record` run from a checkout beside the locked limits
  (lock compared). Setup +14.9 ps, hold +18.4 ps, no slew over the limit,
  DRC and LVS clean.
- Top: **SIGNOFF FAIL** on one item in a whole `--record` run on t14's
  layout (lock compared): out_valid's port skew, 48.6 ps at SS against
  44.4 ps (TT 37.8 ps and FF 32.2 ps within). 28 checks pass, among them
  setup (+10.2 ps), hold (+10.2 ps), every slew, IR drop, DRC on the
  sampled windows, LVS, equivalence and the level check. The item now
  stands in `signoff/pending`; the run was made before the row was
  written.
- Own checks on t14's layout (`make checks`, run as its four targets while
  and after the sign-off ran): scan shift through every chain of both
  levels (4 and 20 chains, 1,050 and 7,664 flops), four-state simulation,
  flat timing at SS and FF in both modes with each copy's own SPEF
  (setup +2.9 ps at SS, hold +10.7 ps at FF), and 51 of 51 targets that sign-off does not measure,
  among them every partition crossing within the 44.4 ps skew bound
  (worst 35.1 ps, u_lookup1's hit crossing at FF). All four pass.
- In s02 itself the top ended SIGNOFF FAIL (setup -0.5 ps and hold -1.0 ps
  on two header inputs, port skew 63.7 ps, and the record of s01's
  figures), and flat timing missed by 8.3 ps (setup) and 5.2 ps (hold) on
  the same two inputs; the ECO rounds of t13 and t14 answer those.

Release 1.0 (tag v1.0) came from the clean run s01 and was not signed off;
no later release has been made.

The outlines are frozen (partition die 142.614 x 228.69 um, top die
459.702 x 470.61 um) and held by the locked limits as goals. The RTL is
frozen at commit 96fccbb. The records are in `runs/` (s02, t13 and t14 for
the figures here).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1,107 M lookups/s | 1,107.3 M lookups/s | bench `workload`, sign-off `bench` |
| latency | at most 14 cycles | 12 cycles | bench, own targets |
| setup, SS 0.63 V 100 C, 888.89 ps | slack at least 0 | partition +14.9 ps (s02); top +10.2 ps (t14); flat +2.9 ps (t14) | sign-off; flat timing |
| hold, every corner | slack at least 0 | partition +18.4 ps (FF, s02); top +10.2 ps (SS, t14), +12.8 ps at TT, +10.7 ps at FF; flat +10.7 ps (FF, t14) | sign-off; flat timing |
| slew | at most 320 ps (data), 60 ps (clock) | partition 0 over (s02); top 0 over; clock slew at most 42.1 ps; flat, pins on the nets through the partition pins: 0 of 1,717 over | sign-off; flat timing |
| clock skew at the ports | clk port registers within 44.4 ps of the mean register arrival | **top 48.6 ps at SS** (out_valid; TT and FF within; t14), 61.4 ps after t13, 63.7 ps in s02 | sign-off |
| top port budgets | header in 400 ps, out 355 ps, APB 5 ns | constrained as limited; `sdc` and `constrained` pass | sign-off |
| partition constraints | one set for all four copies, rebudgeted from flat timing | one set: key 55%, configuration 50%, reset 35%, hit 35% outside (first budgets 60%); flat crossings meet with a worst port slack of 44.7 ps at SS (t14) | `constraints/`, runs c02, c04; flat timing |
| crossing skew | at most 44.4 ps between launch and capture registers | worst 20.8 ps at SS and 35.1 ps at FF over the eight crossings (t14; s02 20.6 and 35.4 ps) | own targets |
| partition utilization | 56% starting figure | 57.5% as routed | own targets |
| partition outline | about 1.6:1, pins on the spine edge | 142.614 x 228.69 um (1.604:1), 203 of 203 pins on the east edge | floorplan check, own targets |
| channels between partitions | at most 10 um | 8.91 um | own targets |
| top outline | near square | 459.70 x 470.61 um (1.024:1) | own targets |
| SLVT share | at most 25% of cells | 0.4% partition, 0.4% top, 0.4% assembled | own targets |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as configured; `routing` passes at both levels | sign-off |
| static IR drop | 0.4% partition, 1.6% top | partition 0.338%; top 0.699% (VDD), 0.685% (VSS) | sign-off |
| DRC, LVS | clean | partition: 0 beyond the stock rules on 69 of 345 windows, LVS clean; top: 0 beyond the stock rules on 442 of 2,208 windows, LVS clean (metal traced to pins; the kit has no LVS deck) | sign-off |
| scan | every flop on a chain that shifts | partition 4 of 4 chains (1,050 flops); top 20 of 20 chains (7,664 flops with the partitions') | own scan simulation |
| code coverage | lines and branches at least 90% | 100% of lines and branches at both levels | sign-off `coverage` |
| mutants | at least 85% caught, control at least 70% | 100% and 100% at both levels (partition control 95% by its own bench alone) | sign-off `mutants` |
| power | recorded | partition 81.9 mW; top with four partitions 355.0 mW (SRAM powers are estimates) | sign-off `power` |
| cells | planned size, now the measured one (see the plan) | partition 12,371; top 24,000; 73,484 assembled with four partitions, 47 macros (t13; t14 adds one leaf buffer) | own targets |

Figures that rest on the partition's timing abstract or on the SRAMs'
typical-only views are estimates; sign-off marks the paths that touch the
SRAMs as such.

## Open items

- Top clk port-register skew (in `signoff/pending`): out_valid's register
  is clocked 48.6 ps after the mean register arrival at SS, against
  44.4 ps (TT and FF within). The register tree's branch driver stands in
  the south, 107 um from the register, and its output is already near the
  mean. Three attempts on the routed top gained 15 ps between them (s02
  as built 63.7 ps, a repeater on the branch in t13 61.4 ps, a leaf buffer
  of its own in t14 48.6 ps). The fix belongs to the clock tree stage (a
  root or trunk at the spine centre with matched north and south trunks)
  and needs a new clean run.
- The flow as committed has not been run whole from a clean checkout. s02
  ran the ECO stage of aa864c5 once on each level. The mended stage (the
  flow's cell policy, the SDC read again on the layout, the clock-branch
  and port-register steps) and the top's second and third rounds ran on
  s02's build only; a new clean run of the partition will also take the
  mended stage.
- The top's layout keeps 31 HB4xp67 delay cells, and the partition's one
  HB1xp67, from s02's first ECO round, which did not yet apply the flow's
  cell policy that bars them. They are library cells and pass sign-off.
- The branch trims of the four copies (`DAMAN_ACL_PARTITION_TRIM`) are
  figures calibrated on s01's flat timing. s02 rebuilt the top with them
  from a clean checkout and every crossing met the 44.4 ps bound (worst
  20.6 ps at SS, 35.4 ps at FF, against 21 ps predicted at both corners);
  u_lookup3's branch again lands 11 ps after its target, one delay buffer
  being its least. They are not derived in the flow.
- Top DRC ran on a sample of 442 of the die's 2,208 windows, as the sign-off
  command draws them; the other windows were not checked.
- The partition's flow builds against the first port budgets (60%), which
  are tighter than the delivered rebudget; see the plan.
- Flat timing of run c05 (on t08) showed the top spending more of the period
  outside the partition than the budgets in force at some key,
  configuration and reset inputs (up to 0.612 against 0.50); timing met
  because each of those inputs ends on one register at the pin. No rebudget
  was made from it.
- The top's flow repairs the hit crossing with 30 ps more hold than the
  specification's, a margin set on the flawed flat reading of c03; it was
  neither removed nor judged again here.
- The partition's own bench is an extra bench of its sign-off; CI's bench
  check runs only the top's bench.

## Repository

| path | contents |
|---|---|
| `doc/` | plan (the specification with floorplan and clocking), interface, integration notes, design review |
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
| `make test` | the CI test: lock, design, bench, coverage and mutants at both levels; the partition through global placement with the early sign-off checks, the floorplan check and the rail ladders' guard and trim; the early checks of the top on its synthesized netlist |
| `make acl_lookup-place`, `make daman_acl-place` | a level through placement, under `build/flow/` |
| `make checks` | the own checks: scan shift simulation through every chain, four-state simulation, flat timing across both levels, targets that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS (flow, sign-off's extraction, the ECO stage), the sign-off command at both levels on the final variants (partition `eco`, top `eco3`) and the own checks; fails at the end if any of them failed |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from the signed databases, checked (`make handoff-check`); see the integration notes |
| `make acl_lookup-layout`, `make daman_acl-layout` | a level's flow to its final database, sign-off's extraction of it (`-extract`) and the ECO stage on it (`-eco`, variant `eco`); at the top two more rounds, each on the extraction of the round before (`-extract-eco`, `-eco2`, `-extract-eco2`, `-eco3`) |

`build/` holds every output and is not committed.
