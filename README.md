# Daman-ACL

Daman-ACL is the egress VLAN and ACL classification stage of one 640 Gb/s
egress pipeline of a 5.12 Tb/s switch. It takes one 192-bit header vector per
cycle at 1.125 GHz, translates its VLAN, classifies it against 2,560 ternary
rules and applies the winning action (drop, DSCP and PCP remark, redirect),
with a fixed latency of 12 cycles. It is built in ASAP7 as a top level
(`daman_acl`) holding four placed copies of one hardened lookup partition
(`acl_lookup`), with OpenROAD-flow-scripts.

![routed top level](runs/images/daman_acl_route.png)

The top level as routed in the clean run s01: four partitions beside the
spine, the VLAN SRAMs in its south half and the action SRAM in its north
half.

**Release 1.0 (tag v1.0): not signed off.** `make signoff` ran once from a
clean checkout of commit 0e51f19 with an empty build folder (run s01, 146
minutes to the end of the top's sign-off, then the own checks). Every figure
below comes from that build; the runs with `--record` and `--release` ran
on it at commit 7290d00, which changes no file that the flow, the checks or
sign-off read apart from the pending list and a comment. Both levels are
routed to GDS with 0 router violations.

- The partition ends SIGNOFF OPEN: 27 checks pass, among them setup
  (+15.3 ps), hold (+20.3 ps), IR drop, routing, DRC and LVS; four slews
  over the 320 ps limit at SS (worst 395.2 ps) are open.
- The top ends SIGNOFF FAIL: 25 checks pass, among them setup (+28.8 ps),
  every slew, the port skew (27.6 ps against 44.4 ps), IR drop, DRC on the
  sampled windows, LVS and equivalence. Two action SRAM address inputs
  miss hold at SS by up to 5.1 ps (paths to an SRAM with a typical view
  only, so estimates); the level check waits for the partition. The run
  also failed on the port skew's pending row, which no longer matched a
  failure, and on the record of t08's figures; 7290d00 removes the row and
  the `--record` run renews the figures. With them the top's recording
  run ends SIGNOFF OPEN (26 pass; open: hold at SS and the level check).
- Own checks: flat timing misses setup by 12.9 ps (in_valid to a clock
  gate), three partition crossings exceed the 44.4 ps skew bound (the
  hand-set branch trims do not carry over to a new placement of the top),
  and one of the top's 20 scan chains comes out one bit short in
  simulation. Four-state simulation and 48 of 51 targets pass.
- Under `--release`, where an open item fails, the partition ends SIGNOFF
  FAIL on its slews and the top on its hold miss and the level check.

The tag v1.0 differs from 7290d00 in the records, the documents, comments,
and the mended ECO stage (`make acl_lookup-eco`, `make daman_acl-eco`),
which `make signoff` does not run.

The outlines are frozen (partition die 142.614 x 228.69 um, top die
459.702 x 470.61 um) and held by the locked limits as goals. The RTL is
frozen at commit 96fccbb. The records are in `runs/` (s01 for this
release).

## Targets and results

| target | limit | measured (run s01) | source |
|---|---|---|---|
| throughput | at least 1,107 M lookups/s | 1,107.3 M lookups/s | bench `workload`, sign-off `bench` |
| latency | at most 14 cycles | 12 cycles | bench, own targets |
| setup, SS 0.63 V 100 C, 888.89 ps | slack at least 0 | partition +15.3 ps; top +28.8 ps; **flat -12.9 ps** (in_valid to clock gate _18493_) | sign-off; flat timing |
| hold, every corner | slack at least 0 | partition +20.3 ps (FF); **top -5.1 ps at SS** (action SRAM address, estimate), +0.3 ps at TT, +4.0 ps at FF; flat +4.0 ps (FF) | sign-off; flat timing |
| slew | at most 320 ps (data), 60 ps (clock) | **partition 4 data pins over at SS** (worst 395.2 ps); top 0 over (worst 287.9 ps); clock slew at most 52.8 ps; flat, pins on the nets through the partition pins: 0 of 1,730 over | sign-off; flat timing |
| clock skew at the ports | clk port registers within 44.4 ps of the mean register arrival | top 27.6 ps | sign-off |
| top port budgets | header in 400 ps, out 355 ps, APB 5 ns | constrained as limited; `sdc` and `constrained` pass | sign-off |
| partition constraints | one set for all four copies, rebudgeted from flat timing | one set: key 55%, configuration 50%, reset 35%, hit 35% outside (first budgets 60%); flat crossings meet with a worst port slack of 194.2 ps at SS | `constraints/`, runs c02, c04; flat timing |
| crossing skew | at most 44.4 ps between launch and capture registers | **u_lookup1 key 56.4 ps, hit -68.1 ps; u_lookup3 hit -48.9 ps** at SS; the other crossings within 40.9 ps | own targets |
| partition utilization | 56% starting figure | 57.5% as routed | own targets |
| partition outline | about 1.6:1, pins on the spine edge | 142.614 x 228.69 um (1.604:1), 203 of 203 pins on the east edge | floorplan check, own targets |
| channels between partitions | at most 10 um | 8.91 um | own targets |
| top outline | near square | 459.70 x 470.61 um (1.024:1) | own targets |
| SLVT share | at most 25% of cells | 0.4% partition, 0.3% top, 0.4% assembled | own targets |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as configured; `routing` passes at both levels | sign-off |
| static IR drop | 0.4% partition, 1.6% top | partition 0.338% (VDD), 0.321% (VSS); top 0.654% (VDD), 0.650% (VSS) | sign-off |
| DRC, LVS | clean | partition: 0 beyond the stock rules, LVS clean; top: 0 beyond the stock rules on 442 of 2,208 windows, LVS clean (metal traced to pins; the kit has no LVS deck) | sign-off |
| scan | every flop on a chain that shifts | partition 4 of 4 chains (1,050 flops); **top 19 of 20 chains, chain 1 one bit short** | own scan simulation |
| code coverage | lines and branches at least 90% | 100% of lines and branches at both levels | sign-off `coverage` |
| mutants | at least 85% caught, control at least 70% | 100% and 100% at both levels | sign-off `mutants` |
| power | recorded | partition 81.9 mW; top with four partitions 354.9 mW (SRAM powers are estimates) | sign-off `power` |
| cells | planned size, now the measured one (see the plan) | partition 12,364; top 22,616; 72,072 assembled with four partitions, 47 macros | own targets |

Figures that rest on the partition's timing abstract or on the SRAMs'
typical-only views are estimates; sign-off marks the paths that touch the
SRAMs as such.

## Open items

- Partition slews: four pins at SS (wire8468/A 395.2 ps, hold8677/A
  394.8 ps), on nets from the port strip across the way columns into the
  compare channel, which global route sends far beyond their box. The ECO
  stage now routes only the touched nets. On s01's routed partition it
  clears every slew, and a whole sign-off run of the result passes every
  check (setup +14.9 ps, hold +18.4 ps, DRC and LVS clean), failing only on
  the pending row that no longer matches anything (run p10). It is not yet
  a stage of `make signoff`.
- Top hold at SS on two action SRAM address inputs (-5.1 ps), an estimate
  on a typical-only view. It arises after the repair at global route; the
  ECO stage is meant to mend such misses on the routed top but has not run
  there.
- Partition crossing skews and flat setup: the branch trims of the four
  copies are hand-set figures from earlier flat timing; on the clean
  run's placement they leave u_lookup1 and u_lookup3 outside the bound, and
  the delay buffers of a branch are coarser than the pin buffer's range
  (u_lookup3 12 ps from its target at the tree). They must be derived in the
  flow. Flat setup misses on in_valid into a clock gate high in the tree.
- Scan chain 1 of the top comes out one bit short in zero-delay simulation
  (1,125 of 1,126 flops); not yet traced. The same check passed on t08 (c05).
- Port skew: met in s01 on its placement, missed on t08's (56.1 ps). A post
  tree step that judges the port registers on a fresh global route and
  rebalances the late and early ones was built and judged at global route
  (-28.0 to +21.6 ps); it has no routed result and is not in the flow
  (run t10).
- Top level check: open while the partition's run is not a PASS.
- Top DRC ran on a sample of 442 of the die's 2,208 windows, as the sign-off
  command draws them; the other windows were not checked.
- The partition's flow builds against the first port budgets (60%), which
  are tighter than the delivered rebudget; see the plan.
- Flat timing of run c05 (on t08) showed the top spending more of the period
  outside the partition than the budgets in force at some key,
  configuration and reset inputs (up to 0.612 against 0.50); timing met
  because each of those inputs ends on one register at the pin. No rebudget
  was made from it.
- The partition's own bench is an extra bench of its sign-off; CI's bench
  check runs only the top's bench.
- Every open sign-off item stands in `signoff/pending` with its figure.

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
| `make signoff` | every level from a clean checkout to GDS (flow, sign-off's extraction, the ECO stage), the sign-off command at both levels on the eco variant and the own checks; fails at the end if any of them failed |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from the signed databases, checked (`make handoff-check`); see the integration notes |
| `make acl_lookup-layout`, `make daman_acl-layout` | a level's flow to its final database, sign-off's extraction of it (`-extract`) and the ECO stage on it (`-eco`, variant `eco`) |

`build/` holds every output and is not committed.
