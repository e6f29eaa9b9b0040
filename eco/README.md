# ECOs on the released top

Release 1.3 adds the ECN mark (action entry bit 21, interface specification, Action table and Header processing) as a metal-only ECO on the released top. The frozen RTL, bench and flow scripts stay as they are, so that `make signoff` still rebuilds the released database. The functional change is one patch, which make applies to a copy of the tracked files.

| file | contents |
|---|---|
| `ecn_mark.patch` | RTL (`daman_rewrite`, `daman_acl`, `daman_acl_pkg`), reference model, testbench, design description and interface specification |
| `eco.mk` | `make eco-ecn-function`: copy, patch, function checks |
| `../signoff/daman_acl_ecn.toml` | the ECO's sign-off configuration, with the top's limits, a `[frozen]` table and its own goals |
| `../tests/cases/ecn_mark_not_ecn_capable.patch` | bad case for the sign-off's fault check: the mark also sets an `ecn` of 00 |

The patch was made from a checkout carrying the change, which was then restored:

    git diff -- rtl model tb designs doc/interface.rst > eco/ecn_mark.patch
    git checkout -- rtl model tb designs doc/interface.rst

To change it, apply it to the working tree (`patch -p1 < eco/ecn_mark.patch`), edit, and run the two commands again.

## Function checks

`make eco-ecn-function` copies the tracked files to `build/eco/ecn/src` and applies the patch with `patch --fuzz=0`, so a patch that no longer fits the frozen files stops the target. The lock is judged in the project itself, and design, bench, coverage, mutants and the fault check run in the copy. Reports go to `build/ci/daman_acl_ecn.lock` and `build/ci/daman_acl_ecn.function`.

The patched bench replaces the fourth random run with `+test=ecn`. It installs two rules of the highest priority whose action entries differ only in the mark, and sends every `ecn` value through both, with the mark alone and with each other action (drop, DSCP remark, PCP remark, redirect, all four), with headers of the two rules back to back. It then repeats the marked entry with CTRL.ENABLE at 0 and ends with framed random traffic. Random action entries carry the mark half of the time, so the workload and the other runs see it too, and the workload fails if no header was marked.

## Layout checks

The `[frozen]` table starts from the released top, `build/flow/daman_acl/results/asap7/daman_acl/eco3/6_final.odb`, and keeps the base layers, the clock tree, the ports, the pins and the outline. Goals hold `cells_added`, `cells_removed` and `cells_moved` at 0. The ECO's layout writes the `ecn` variant beside `eco3`, with the patched RTL synthesised again into it for the equivalence check. Neither database exists yet, so only the function checks can run. The layout checks will run from the patched copy once its `build/flow` reaches both.
