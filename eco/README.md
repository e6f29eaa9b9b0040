# ECOs on the released top

Release 1.3 adds the ECN mark (action entry bit 21, interface specification, Action table and Header processing) as a metal-only ECO on the released top. The frozen RTL, bench and flow scripts stay as they are, so that `make signoff` still rebuilds the released database. The functional change is one patch, which make applies to a copy of the tracked files.

| file | contents |
|---|---|
| `ecn_mark.patch` | RTL (`daman_rewrite`, `daman_acl`, `daman_acl_pkg`), reference model, testbench, design description and interface specification |
| `eco.mk` | `make eco-ecn-function`: copy, patch, function checks |
| `../signoff/daman_acl_ecn.toml` | the ECO's sign-off configuration, with the top's limits, a `[frozen]` table and its own goals |
| `../tests/cases/ecn_mark_not_ecn_capable.patch` | bad case for sign-off's fault check, a mark that also sets an `ecn` of 00 |

The patch was made from a checkout carrying the change, which was then restored:

    git diff -- rtl model tb designs doc/interface.rst > eco/ecn_mark.patch
    git checkout -- rtl model tb designs doc/interface.rst

To change it, apply it to the working tree (`patch -p1 < eco/ecn_mark.patch`), edit, and run the two commands again.

## Function checks

`make eco-ecn-function` copies the tracked files to `build/eco/ecn/src` and applies the patch with `patch --fuzz=0`, so a patch that no longer fits the frozen files stops the target. Design, bench, coverage, mutants and the fault check run in the copy, and the report goes to `build/ci/daman_acl_ecn.function`. The limits that the configuration includes are the top's, whose lock `make test-function` judges.

The patched bench replaces the fourth random run with `+test=ecn`. It installs two rules of the highest priority whose action entries differ only in the mark, and sends every `ecn` value through both, with the mark alone and with each other action (drop, DSCP remark, PCP remark, redirect, all four), with headers of the two rules back to back. It then repeats the marked entry with CTRL.ENABLE at 0 and ends with framed random traffic. Random action entries carry the mark half of the time, so the workload and the other runs see it too, and the workload fails if no header was marked.

Mutants are drawn with seed 6. The default draw on the patched copy puts no mutant in the ECN lines, since the draw follows each expression's text and nearly repeats the frozen top's draw. Seeds 1 to 5 and 7 put none there either. Seed 6 draws `'enable && action[ACT_ECN_MARK]' stuck at 1` at `daman_rewrite.sv` line 34, and seed 8 draws `ecn_capable` inverted on the same line. The enable run catches both.

| check (patched copy, -j 6) | result |
|---|---|
| design | 14 of 14 |
| bench | 16 of 16, 1,107.28 M lookups/s, latency 12 cycles |
| coverage | lines 318 of 318, branches 150 of 150 |
| mutants, default draw | 30 of 30 (1 equivalent), control 20 of 20 (1 equivalent, 2 set aside) |
| mutants, seed 6 | 29 of 30, control 20 of 20 (7 equivalent); the survivor is in the partition (`acl_best_way.sv` line 43, `prio[2]` stuck at 1) |
| faults | the ecn run catches the mark on an `ecn` of 00 |

The whole target took 5 min 20 s to 5 min 46 s in three runs at `-j 6`, on a machine shared with other runs (load about 17 on 15 CPUs). The frozen top's function checks alone took 3 min 34 s there. The fault check adds about 80 s, part of it beside the mutants. CI runs the target as part of `make test` at `-j 8`, where we expect 4 to 5 minutes more than before, or about 20 to 22 minutes in all.

## Layout checks

The `[frozen]` table starts from the released top, `build/flow/daman_acl/results/asap7/daman_acl/eco3/6_final.odb`, and keeps the base layers, the clock tree, the ports, the pins and the outline. Goals hold `cells_added`, `cells_removed` and `cells_moved` at 0. The ECO's layout writes the `ecn` variant beside `eco3`, with the patched RTL synthesised again into it for the equivalence check. Neither database exists yet, so only the function checks can run. The layout checks will run from the patched copy once both databases stand under its `build/flow`.
