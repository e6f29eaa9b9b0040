#!/bin/bash
# Compares the stage databases of two builds of the same commit, made under different conditions
# (CPU count, checkout path, environment): each database is written as DEF, the checkout path is
# replaced by ROOT, and the two DEFs are compared line for line.
#
# usage: scripts/compare_builds.sh CHECKOUT_A CHECKOUT_B [STAGE ...]
#   CHECKOUT_A, CHECKOUT_B: the two checkouts, each with its build/ folder
#   STAGE: LEVEL/VARIANT/FILE.odb under build/flow/LEVEL/results/asap7/LEVEL/; by default the
#          partition's floorplan, placement, tree, route and final database and the top's.
# Writes build/compare/<stage>.{a,b}.def in CHECKOUT_A and prints one line per stage. Exits 1 if
# any stage differs, and 2 if a database is missing or cannot be written as DEF: a stage that
# cannot be compared is never taken as equal.
set -u
a=$(cd "${1:?usage: compare_builds.sh CHECKOUT_A CHECKOUT_B [STAGE ...]}" && pwd -P)
b=$(cd "${2:?usage: compare_builds.sh CHECKOUT_A CHECKOUT_B [STAGE ...]}" && pwd -P)
shift 2
stages=("$@")
if [ ${#stages[@]} -eq 0 ]; then
  stages=(
    acl_lookup/base/2_floorplan.odb acl_lookup/base/3_place.odb acl_lookup/base/4_cts.odb
    acl_lookup/base/5_route.odb acl_lookup/base/6_final.odb acl_lookup/eco/6_final.odb
    acl_lookup/eco2/6_final.odb
    daman_acl/base/2_floorplan.odb daman_acl/base/3_place.odb daman_acl/base/4_cts.odb
    daman_acl/base/5_route.odb daman_acl/base/6_final.odb daman_acl/eco/6_final.odb
    daman_acl/eco2/6_final.odb daman_acl/eco3/6_final.odb
  )
fi
out=$a/build/compare
mkdir -p "$out"
status=0
for stage in "${stages[@]}"; do
  level=${stage%%/*}
  name=$(echo "$stage" | tr / _)
  for side in a b; do
    root=${!side}
    real_root=$(readlink -f "$root/build")
    odb=$root/build/flow/$level/results/asap7/$level/${stage#*/}
    def=$out/$name.$side.def
    rm -f "$def"
    if [ ! -s "$odb" ]; then
      echo "MISSING $stage: no $odb"
      status=2
      continue 2
    fi
    if ! IMAGE_ODB=$odb IMAGE_DEF=$def openroad -no_init -no_splash -threads 1 -exit \
        "$a/flow/common/write_def.tcl" > "$def.log" 2>&1 || [ ! -s "$def" ]; then
      echo "MISSING $stage: DEF not written from $odb (see $def.log)"
      status=2
      continue 2
    fi
    sed -i -e "s#$real_root#ROOT/build#g" -e "s#$root#ROOT#g" "$def"
  done
  lines=$(diff "$out/$name.a.def" "$out/$name.b.def" | grep -c '^[<>]')
  if [ "$lines" -eq 0 ]; then
    echo "EQUAL $stage ($(grep -c '' "$out/$name.a.def") lines)"
  else
    echo "DIFFERENT $stage: $lines differing lines"
    [ $status -eq 0 ] && status=1
  fi
done
exit $status
