# Daman-ACL

Daman-ACL is the egress VLAN and ACL classification stage of one 640 Gb/s
egress pipeline of a 5.12 Tb/s switch. It takes one 192-bit header vector per
cycle at 1.125 GHz, translates its VLAN, classifies it against 2,560 ternary
rules and applies the winning action (drop, DSCP and PCP remark, redirect),
with a fixed latency of 12 cycles. It is built in ASAP7 as a top level
(`daman_acl`) holding four placed copies of one hardened lookup partition
(`acl_lookup`), with OpenROAD-flow-scripts.

![routed top level](runs/images/s10_daman_acl_route.png)

The top level of release 1.2 as routed in run s10 (after its three ECO
rounds): four partitions beside the spine, the VLAN SRAMs in its south
half and the action SRAM in its north half.

**Status: release 1.2 is named: the build of run s10, whose layouts come
from commit e5ca9f2.** Both levels pass sign-off on it with `--record` and
with `--release`, the own checks pass and `make handoff` writes and checks
the views (figures below; records `runs/s10_release_1_2.rst` and
`runs/s10b_second_build.rst`). Release 1.3 (the ECN mark as a metal-only
ECO on release 1.2's top) is open; see below.

Run s10 was one `make signoff SIGNOFF_RECORD=--record` on a fresh clone
of commit e5ca9f2 with an empty build folder and HOME (12 threads, 15
CPUs). It built both levels to their final databases in 5 h 12 min, and
the partition's sign-off passed in it. The session ended while the top's
sign-off was running (25 checks passed, none failed). In the next session
the same checkout and build were still on the machine, and the rest of
`make signoff` ran on them by its own targets:

- Partition: **SIGNOFF PASS** with `--record` (28 passed) and with
  `--release` (29 passed, record 17 of 17). It equals s08's partition at
  every stage database (`scripts/compare_builds.sh`): setup +34.1 ps, hold
  +8.0 ps at FF, 12,757 cells of which 180 are spares.
- Top: **SIGNOFF PASS** with `--record` (29 passed; its figures are in
  runs/signoff.csv) and with `--release` (30 passed, record 18 of
  18 against those figures). Setup +30.3 ps, hold +9.0 ps at FF,
  clk port skew 19.1 ps at SS (limit 44.4 ps), IR drop 0.803%, DRC on the
  sampled windows and LVS clean; 25,540 cells of which 348 are spares,
  3,452.5 um2.
- `make checks` (the last step of `make signoff`, in s10's checkout): scan
  shift through every chain (4 and 20 chains, 1,050 and 7,664 flops),
  four-state simulation 9 of 9, flat timing setup +30.0 ps at SS and hold
  +8.6 ps at FF, and 53 of 53 targets, every partition crossing within
  28.8 ps (limit 44.4 ps; worst u_lookup3's key crossing at SS).
- `make handoff` from the `--release` runs' folders: 22 files written and
  checked (views at each corner, SDC read back plain); its README names
  commit e5ca9f2 with one uncommitted change, the runs/signoff.csv that the
  `--record` runs had just written.
- Second build s10b: the top of e5ca9f2 built again with 12 of the 15 CPUs,
  a checkout path 28 characters longer and another environment (the
  partition's databases copied from s10) is equal to s10's at every stage
  compared: floorplan, placement, tree, detailed route, final database and
  the extraction of it. Its first ECO round repeated s10's log line for
  line through the router's stop on DRT-1231; the build was stopped there
  to free memory for the runs above, so the ECO rounds' results and the
  final database (`eco3`) were not compared.

The figures in the lists and the table below are s10's, except where
another run is named. The commits after e5ca9f2 change only the documents,
the run records, runs/signoff.csv, the top-level bench's reset checks and
their bad cases (run b01: the stimulus and the bench figures are
unchanged), and make targets that the layouts do not read (the ECO's part
of `make signoff` and its partition run, the hand-off's choice of top, the
record copy, the four-state check's folder, the floorplan check's ECO
spares, the picture script's window, the top's fault check in
`make test-function`); `make` still rebuilds release 1.2's databases from
them. Release 1.2's sign-off ran e5ca9f2's bench; the changed bench passes
the function checks and gate-level simulation of the synthesized top
(b01), and its gate-level runs on the final netlists wait for the next
sign-off of the layouts. The released
databases: the partition's `eco2/6_final.odb` (sha256 eb7b80053bd5...) and
the top's `eco3/6_final.odb` (sha256 d8ae8116109f...), as `make handoff`
read them.

Earlier runs of release 1.2: s08 (`runs/s08_release_1_2.rst`, commit
cb1594d) failed the top's clk port skew at the first flop of scan chain 1
(61.3 ps at SS) and two hit crossings in the own targets (-71.9 and
-63.0 ps at SS); the development run s09 (`runs/s09_top_crossings.rst`)
added the scan chain ports to the port balance and balanced the crossings
again in the ECO rounds, and s10 is the first clean build with both.

Run s04 ran `make signoff SIGNOFF_RECORD=--record FLOW_THREADS=12
SIGNOFF_JOBS=12` on a fresh clone of commit 09d0cb3, with an empty build
folder and HOME. In 3 h 8 min it built each level from synthesis to GDS,
with sign-off's extraction and the ECO stage (one round on the partition,
three on the top, the last with nothing to mend), signed off both levels
with `--record`, ran `make checks` and exited 0. Nothing was started or
stopped by hand. The record (`runs/s04_clean_signoff.rst`) gives the times
and the reports.

Run s05 ran the same `make signoff` (without `--record`) on a fresh clone
of commit fcdec92, whose flow, constraints and sign-off configuration are
09d0cb3's, on the replaced machine. It took 4 h 26 min and exited 2: the
partition passed sign-off (29), the top passed every check but `record`
(cell area 3,110.9 um2 against s04's 3,220.6, 3.4% under, with 566 fewer
cells), and `make checks` passed. The partition's router took another
route on this machine (see the open items), and the top's repairs followed
it. Sign-off then ran with `--record` at each level on s05's build, and
runs/signoff.csv holds s05's figures (`runs/s05_clean_rebuild.rst`).
The lists below give s04's figures; the table gives both runs.

- Partition: **SIGNOFF PASS** (28 passed). Setup +22.3 ps, hold +19.5 ps
  (FF), no slew over the limit (worst 317.9 ps against 320 ps), DRC on the
  sampled windows and LVS clean.
- Top: **SIGNOFF PASS** (29 passed, the level check among them). Setup
  +9.3 ps (scan_out[2]'s output budget; +37.8 ps on register paths),
  hold +10.3 ps at SS and TT, +10.2 ps at FF; clk port skew 21.4 ps at SS
  (limit 44.4 ps), 20.5 ps at TT, 19.9 ps at FF; clock slew at most
  48.3 ps; IR drop 0.726%; DRC on the sampled windows and LVS clean.
- Own checks (`make checks`): scan shift through every chain of both
  levels (4 and 20 chains, 1,050 and 7,664 flops), four-state simulation,
  flat timing at SS and FF in both modes with each copy's own SPEF (setup
  +20.5 ps at SS, hold +10.2 ps at FF), and 51 of 51 targets that sign-off
  does not measure, among them every partition crossing within the 44.4 ps
  skew bound (worst 27.9 ps, u_lookup0's hit crossing at FF).

The clk port-register skew was closed at the clock tree stage by a
port-register balance after the tree (run t15). The crossing skews were
brought from 44.1 ps (s03) to 27.9 ps by trims recalibrated on s03's flat
timing. The trims remain hand-set figures; the flat timing check now also
prints the trims that would balance the layout just built.

Release 1.1 is the signed-off build of run s04. Its layouts
come from commit 09d0cb3, sign-off with `--release` passes at both levels
on them (partition 29 checks, top 30), and `make handoff` builds and checks
the views. The commits after 09d0cb3 add only the run's records, the
documents and the trim advice of the own checks, which ran again at commit
fcdec92 on the same build and pass.
Release 1.0 came from the clean run s01 and was not signed off (commit
1c5559e; its tag is no longer in this repository).

The outlines are frozen (partition die 142.614 x 228.69 um, top die
459.702 x 470.61 um) and held by the locked limits as goals. The RTL is
frozen at commit 96fccbb. The records are in `runs/` (s10 for the figures
here, s04 and s05 for release 1.1's, t15 for the port balance).

## Targets and results

Measured on release 1.2's build (run s10, layouts of commit e5ca9f2; the
partition's figures are s08's, whose partition s10's equals), with the
figures of release 1.1 (run s04) and of other runs where they help.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1,107 M lookups/s | 1,107.3 M lookups/s | bench `workload`, sign-off `bench` |
| latency | at most 14 cycles | 12 cycles | bench, own targets |
| setup, SS 0.63 V 100 C, 888.89 ps | slack at least 0 | partition +34.1 ps; top +30.3 ps (output setup +68.5 ps); flat +30.0 ps (s10). s04: +22.3, +9.3 (an output budget) and +20.5 ps | sign-off; flat timing |
| hold, every corner | slack at least 0 | partition +8.0 ps (FF); top +10.8 ps at SS, +15.7 ps at TT, +9.0 ps at FF; flat +8.6 ps (FF) (s10). s04: +19.5, +10.2 and +10.2 ps at FF | sign-off; flat timing |
| slew | at most 320 ps (data), 60 ps (clock) | partition 0 over (worst 302.7 ps); top 0 over (worst 282.9 ps); clock slew at most 52.4 ps (top, TT), 36.2 ps (partition); flat, pins on the nets through the partition pins: 0 of 1,713 over (s10). s04: worst 317.9 and 259.1 ps | sign-off; flat timing |
| clock skew at the ports | clk port registers within 44.4 ps of the mean register arrival | top 19.1 ps at SS, 13.6 ps at TT, 10.9 ps at FF over 392 port registers; partition 12.8 ps at SS (s10). s04: 21.4 ps at SS; s08: 61.3 ps at SS (a scan chain end that the flow left out) | sign-off |
| top port budgets | header in 400 ps, out 355 ps, APB 5 ns | constrained as limited; `sdc` and `constrained` pass | sign-off |
| partition constraints | one set for all four copies, rebudgeted from flat timing | one set: key 55%, configuration 50%, reset 35%, hit 35% outside (first budgets 60%); flat crossings meet with a worst port slack of 175.4 ps at SS and 33.9 ps at FF (s10); the top spends at most its budget outside every group except u_lookup1's hit outputs (0.351 of 0.35, s10) | `constraints/`, runs c02, c04; flat timing |
| crossing skew | at most 44.4 ps between launch and capture registers | worst 28.8 ps over the eight crossings at SS and FF (u_lookup3's key crossing at SS; s10). s04: 27.9 ps with hand-set trims; s08: -71.9 ps with targets derived at the tree stage alone | own targets |
| partition utilization | 56% starting figure | 57.6% of the core as the targets check counts it, 58.0% in sign-off's figures, of which the spares 0.08% (s10) | own targets, sign-off |
| partition outline | about 1.6:1, pins on the spine edge | 142.614 x 228.69 um (1.604:1), 203 of 203 pins on the east edge | floorplan check, own targets |
| channels between partitions | at most 10 um | 8.91 um | own targets |
| top outline | near square | 459.70 x 470.61 um (1.024:1) | own targets |
| SLVT share | at most 25% of cells | 0.7% partition, 1.0% top, 0.8% assembled (s10) | own targets |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as configured; `routing` passes at both levels | sign-off |
| static IR drop | 0.4% partition, 1.6% top | partition 0.324%; top 0.803% (s10). s04: 0.337% and 0.726% | sign-off |
| DRC, LVS | clean | partition: 0 beyond the stock rules on 69 of 345 windows, LVS clean; top: 0 beyond the stock rules on 442 of 2,208 windows, LVS clean (metal traced to pins; the kit has no LVS deck) (s10) | sign-off |
| scan | every flop on a chain that shifts | partition 4 of 4 chains (1,050 flops); top 20 of 20 chains (7,664 flops with the partitions'); spare flops left off the chains | own scan simulation |
| code coverage | lines and branches at least 90% | 100% of lines and branches at both levels | sign-off `coverage` |
| mutants | at least 85% caught, control at least 70% | 100% and 100% at both levels (s10; partition control 95% by the top's bench alone at a release) | sign-off `mutants` |
| power | recorded | partition 81.9 mW; top with four partitions 355.2 mW (SRAM powers are estimates) (s10) | sign-off `power` |
| cells | planned size, now the measured one (see the plan) | partition 12,757 of which 180 spares; top 25,540 of which 348 spares; 76,568 assembled with four partitions, 47 macros (s10) | own targets |

Figures that rest on the partition's timing abstract or on the SRAMs'
typical-only views are estimates; sign-off marks the paths that touch the
SRAMs as such.

## Open items

Nothing fails in release 1.2 (s10): sign-off, the own checks and the
hand-off pass. Earlier: in s05 the top failed only the record check, on its
cell area, before runs/signoff.csv was renewed from it; in s06 the top
failed the record check and two own checks; s08 failed the top's clk port
skew at the first flop of scan chain 1 (61.3 ps at SS), which the flow's
port balance now takes in (s10: 19.1 ps). These are the misses, the
weaknesses and the limits of what was checked.

- Release 1.2's `make signoff` did not run in one piece: the session in
  which s10 started ended during the top's sign-off, and the top's
  sign-off, `make checks` and `make handoff` ran on the same checkout and
  build in the next session by their own targets. No clean `make signoff`
  has run from start to end since s04 (3 h 8 min then; s10's layouts alone
  took 5 h 12 min, and the top's sign-off about 45 minutes more).
- Crossing skews: s08's hit crossings of u_lookup1 and u_lookup3 read
  -71.9 and -63.0 ps at SS. The ECO rounds now balance each copy's
  crossings again on the routed layout (`flow/daman_acl/crossing_balance.tcl`,
  the second attempt after the tree-stage derivation); s09's second round
  gave a worst of -36.1 ps (u_lookup1's key crossing at FF). The rounds read
  the partition as its view, and flat timing reads the copies' registers
  11.7 to 16.0 ps later at SS and 2.7 to 3.6 ps earlier at FF than they
  do, for a reason not traced. Each round's own prediction also missed:
  u_lookup0's hit crossing came 31 ps later than the first round predicted,
  4.6 ps of it from a repeater read without its wire; the rest was not
  traced. The order of moves and the wire estimate ran through routing in
  s10: its three rounds' predictions missed the next reading by up to 28 ps
  (so rounds 2 and 3 took back part of round 1's buffers), and flat timing
  of its final layout reads every crossing within 28.8 ps. A probe of
  s09's flat timing traced part of the offset at SS: the partition's clk
  net inside each copy (4.3 fF of wire from the pin to its root buffer)
  adds 4.8 to 5.1 ps behind the top's pin buffer, and the slew there (22 to
  41 ps at SS) makes the partition's insertion 6 to 11 ps longer than the
  insertion table, which is measured with an ideal clock at the pin. Why
  flat timing reads the copies earlier at FF was not found.
- u_lookup1's hit outputs spend 0.351 of the period outside against 0.35
  in s10 (0.9 ps over); the flow bounds the top's side of the partition
  input groups only, not of the hit outputs, and why this copy's hit paths
  grew past the budget was not traced. Every input group is within its
  budget in s10 (in s09 u_lookup1's key inputs were 0.9 ps over).
- The second build of release 1.2 (s10b) equals s10 through the top's
  routed base layout and its extraction, and its first ECO round repeated
  s10's log through the router's DRT-1231 stop; it was stopped there, so
  the ECO rounds' results and the final database that sign-off judges were
  not compared under two conditions. The partition's databases in s10b were
  copied from s10 (the partition was equal at every stage in s08, s08b and
  s10). A top route needs about 30 GB, so no two can run side by side on
  this machine.
- The top's hold buffers were counted on one tree only (t16): most sit on
  scan links, whose count moves with small changes of the tree. Which of
  them made the 3.3 to 3.4% area swing between s04, s05 and s06 was not
  traced, because those builds are gone; with the id-order fix the two
  builds of s08 are equal through the top's global route, so that swing
  no longer comes from the machine, but the repairs' sensitivity to a
  change of the tree was not measured. s08's 10.7% over s05 was traced one
  step (s09 record): the tree stage's hold repair inserted 8,409 buffers
  against 6,904, the registers' clock arrivals at the tree stage spread
  69 ps from the 5th to the 95th percentile against 49 ps, and the 107
  registers on far leaves (s05: 20) take 329 hold buffers (s05: 25). What
  widened the spread was not traced.
- The partition's ECO stage stops on DRT-1231 at `staging[44]`'s scan
  enable pin in every build of this partition (p12, p13, s08). It now
  routes that pin's net again too and tries once more (s08: 36 nets routed
  again, no violation left); the cause inside the router's pin access was
  not found.
- Release 1.3 (the ECN mark as a metal-only ECO on release 1.2's top) is
  not signed off. Its functional half passes in CI (`make eco-ecn-function`:
  design, bench, coverage, mutants with seed 6 and the fault case on the
  patched copy). Run e01 (`runs/e01_ecn_release13.rst`) made the layout
  change on s10's top: four spares of cluster 17 and nine nets, no cell
  added, removed, moved or resized, the changed register inputs at +355.4
  and +362.4 ps of setup (SS) and +53.2 and +51.7 ps of hold (FF). Its
  sign-off passed 28 checks (equivalence with the patched RTL, bench and
  fault case, frozen base layers and clock tree, timing, routing, DRC on
  the sampled windows, LVS) and failed two. `levels`: the partition had no
  passing run on the patched RTL (its run reads the top's RTL through the
  bench); `eco-ecn-signoff` now signs the partition off in the copy first
  (with `--record`, since the patched bench changes its bench figures),
  and so run, the levels and power checks passed on their own (356.1 mW);
  the full ECO sign-off was not run again. `goals`: 47 nets rerouted against the nine the change
  needs; the router found 69 metal spacing violations on M1 and M2 that its
  dirty-net passes left, and its tile passes rerouted 39 other nets along
  the spine to clear them, 27 of them clock nets. Why a new router session
  counts violations on the released wires was not found, and this router
  has no mode that keeps routed nets. `make signoff` now runs the ECO after
  the base levels (`signoff-ecn`), with the record copy and the ECO'd top's
  hand-off (`eco-ecn-handoff`: on e01's layout it wrote and checked 22
  files, and its README names the ECO's sign-off verdict, FAIL). Its mutants are drawn with
  seed 6, since the default draw puts none in the new lines; that draw
  leaves one partition mutant alive under the top's bench
  (`acl_best_way.sv` line 43, `prio[2]` stuck at 1). The own checks on
  the ECO'd top passed scan shift, four-state simulation and flat timing
  (setup +29.8 ps, hold +8.6 ps); the targets check held the four used
  spares to their tie net and failed, and now excuses the spares that the
  ECO's log names (53 of 53 so checked).
- s06's flat timing missed setup by 6.9 ps at `header_rank[111]`: the
  path from `in_hdr[111]` carries three hold buffers and two wire buffers
  (313 ps inside the die), and flat timing counted its 400 ps input delay
  from the mean clock arrival of the whole assembled block (560.3 ps),
  where sign-off counts it from the top's own registers and passes. Flat
  timing now counts from the top's own registers, and on s07's routed top
  it reads +17.8 ps. The hold buffers stay: the 5% derate on about 550 ps
  of clock insertion, with no reconvergence credit between the reference
  register and a header register, costs the inputs some 30 ps of hold at
  FF, and the flow repairs them with 30 ps more than the specification
  (run t04a's routed loss) and a 20 ps margin (t16). The input registers'
  places and the buffer choice were not changed.
- Crossing skews: with the derived branch targets, s08's tree stage built
  every crossing within 16.4 ps on the placement's estimate, but the routed
  layout after the ECO rounds reads u_lookup1's hit crossing at -71.9 ps
  and u_lookup3's at -63.0 ps at SS (44.4 ps allowed; all within 28.2 ps
  at FF). u_lookup1's top hit registers are clocked 30 ps before the other
  copies'. The first ECO round's clock repeater on their branch net took
  three loads away and made their leaf 17 ps earlier at SS; the rest of
  the move lies between the tree stage's estimate and the routed base
  layout, and was not traced further. (s06 had missed
  at u_lookup0 with the hand-set trims; s07, without spares and before its
  ECO rounds, read at most 35.3 ps.)
- The top's side of the partition input crossings is bounded in its flow
  by the partition's budgets. On s07 every port group was within its
  budget; on s08 u_lookup2's configuration inputs spend 0.536 of the period
  outside (budget 0.50) and u_lookup0's reset 0.355 (0.35), while flat
  timing meets setup across every crossing (worst port slack 192.6 ps at
  SS).
- The layouts of s01 to s06 depended on the machine and its environment
  because two of the flow's scripts sorted database objects by their
  handles, that is by memory address (run d01): the partition's
  `scan_swap.tcl` freed five ids in that order, which set the ids of
  later repairs and with them the route (6,243 or 6,370 violations after
  the router's first pass), and the top's `regions.tcl` listed its fence
  in that order, which moved 7,954 cells in detailed placement. Both now
  sort by name, and runs that differed in CPU count, checkout path and
  environment give equal databases (the partition through its first router
  pass, the top through its clock tree). The release build s08 and the
  second build s08b (7 against 15 CPUs, another path and environment) are
  equal for the partition at every stage to its final database and for
  the top through its global route; the top after routing was not
  compared (see above).
- Thin margins in s04: the partition's worst data slew is 317.9 ps
  against 320 ps, and the top's output setup to scan_out[2] is +9.3 ps.
- The port balance delays early port registers with a BUFx4 for up to 22
  registers of one leaf. On s02's placement (t15) that raised the clock
  slew at TT to 56.6 ps against 60 ps. On s03's and s04's placements it
  changed nothing.
- Each ECO round at the top that changes anything costs 16 to 25 minutes of
  detailed route for any size of change, since the router passes the whole
  die. s04's second round mended 21 hold endpoints of the flow's margins.
- Top DRC ran on a sample of 442 of the die's 2,208 windows, as the sign-off
  command draws them, and on one more draw of 442 (seed 2, s04), both
  clean; the partition on five draws of 69 of its 345 windows, all clean.
  The draws may overlap, and the other windows were not checked.
- The partition's flow builds against the first port budgets (60%), which
  are tighter than the delivered rebudget (see the plan).
- The top's flow repairs the hit crossing with 30 ps more hold than the
  specification's. It is kept because it costs no setup. In t14's flat
  timing the crossing's hold slack at FF was +36.0 to +37.2 ps and its
  setup slack +348 ps or more (s04: hold +35.8 ps at FF).
- The bench's reset checks (run b01) now hold to the interface
  specification's bounds: `out_hdr` is judged at every edge, and at the
  third edge after `rst_n` falls it may only take the header that the reset
  drops; the APB outputs are judged 0 from the third `pclk` edge after
  `presetn` falls; STATUS and the refusal of accesses are judged from the
  core reset as seen at the `pclk` edge that takes the access, with the
  bound of 3 `clk` cycles plus 3 `pclk` edges for each edge of `rst_n`.
  What stays open: headers in flight at a core reset may be missing (the
  specification allows it); an access whose completing edge comes in the
  5 ns before a fall of `rst_n` is not judged, since the bench's model has
  already taken the reset; CORE_RESET_SEEN stays unjudged after an APB
  reset while an edge of `rst_n` may still be on its way at the first
  `pclk` edge after it, and after a write of 1 taken while one may be (the
  rule that the set wins at the write's edge cannot be seen at the ports,
  since the bound does not tell which edge is the last at which the reset
  is seen); the
  wait states of accesses that the APB reset delays are not counted; the
  bench holds `in_valid` high for 30 ns after a COMMIT's setup edge, so the
  write slot's first possible edge (interface specification, Table writes)
  is not exercised; the APB reset's arrival in the `clk` domain has no
  bound in the specification and the bench gives it 35 ns of stimulus
  margin. A seed sweep (1,680 runs) found five runs that fail with this
  bench and with the frozen one alike: lookups seeds 105, 114 and 115 (the
  bench does not build its tie case) and both_resets seeds 439 and 441
  (441: the bench's model loses the old-or-new state of an action entry
  whose slot was issued when `presetn` falls just before `rst_n`; 439 not
  traced). They are not among the twelve runs of sign-off.
- The partition's own bench is an extra bench of its sign-off, and CI's
  bench check runs only the top's bench. At a release only the top's bench
  counts for the partition's mutants, and it misses one control mutant
  (103, `lookup_rank6` stuck at 1), because the top reads the partition's
  hit outputs only in lookup cycles. The partition's own bench catches it
  (design review R11), and the release bar passes at 95% of control
  mutants.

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
| `eco/` | ECOs made on the released database: the ECN mark's patch against the frozen files and its make targets |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, and the ASAP7 kit of the flow.

## Use

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants at both levels, and the top's fault check (the bench's bad cases); the partition through global placement with the early sign-off checks, the floorplan check and the rail ladders' guard and trim; the early checks of the top on its synthesized netlist; the ECN mark ECO's function checks on its patched copy (`make eco-ecn-function`); the copy of the ECO's record rows, with its bad case (`make test-record-copy`). `.ci/run` runs the same targets one by one at 8 threads |
| `make acl_lookup-place`, `make daman_acl-place` | a level through placement, under `build/flow/` |
| `make eco-ecn-function` | the ECN mark ECO's function checks: the tracked files copied to `build/eco/ecn/src`, `eco/ecn_mark.patch` applied without fuzz, then design, bench, coverage, mutants and the ECO's bad case (sign-off's fault check) in the copy |
| `make checks` | the own checks: scan shift simulation through every chain, four-state simulation, flat timing across both levels, targets that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS (flow, sign-off's extraction, the ECO rounds), the sign-off command at both levels on the final variants (partition `eco2`, top `eco3`) and the own checks, then the ECN ECO on the top (`signoff-ecn`: its layout, sign-off and own checks, see `eco/README.md`); fails at the end if any of them failed. Its sign-off runs compare against `runs/signoff.csv`; a run of record sets `SIGNOFF_RECORD=--record`. It first writes `build/manifest.txt` (commit, tool versions and hashes, CPU, thread settings) and builds at 12 threads unless `FLOW_THREADS` and `SIGNOFF_JOBS` say otherwise; `make -n signoff` only prints the commands |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from the signed databases, checked (`make handoff-check`); see the integration notes |
| `make eco-ecn-layout`, `make eco-ecn-signoff`, `make eco-ecn-checks`, `make eco-ecn-handoff` | the ECN mark's metal-only change on the released top (`eco/ecn_layout.tcl`, variant `ecn`), its sign-off (`signoff/daman_acl_ecn.toml`) and the own checks on it, all from the patched copy, and the hand-off views with the ECO'd top (`build/handoff_ecn`) (see `eco/README.md`) |
| `scripts/compare_builds.sh A B` | compares the stage databases of two checkouts' builds, written as DEF with the checkout path taken out; exits 1 on a difference and 2 on a missing or unreadable database |
| `make acl_lookup-layout`, `make daman_acl-layout` | a level's flow to its final database, sign-off's extraction of it (`-extract`) and the ECO stage on it (`-eco`, variant `eco`), then more rounds, each on the extraction of the round before: one at the partition (`-extract-eco`, `-eco2`), two at the top (`-extract-eco`, `-eco2`, `-extract-eco2`, `-eco3`) |

`build/` holds every output and is not committed.
