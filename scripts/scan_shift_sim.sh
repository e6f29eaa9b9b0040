#!/bin/sh
set -eu
[ $# -ge 2 ] || { echo "usage: $0 LEVEL ODB [PARTITION_ODB] [OUT]"; exit 2; }

level=$1
odb=$2
partition_odb=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${4:-$root/build/checks/scan/$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "scan shift: 0 passed, 1 failed"
  exit 1
}

for file in "$odb" ${partition_odb:+"$partition_odb"}; do
  [ -f "$file" ] || fail "database $file not found"
done
if [ "$level" = daman_acl ] && [ -z "$partition_odb" ]; then
  fail "the top needs the partition's database"
fi

# CELL MODELS
# The kit ships RVT models only; the other flavours have the same functions, so the
# modules are copied under their names. dff.v is left out because it redefines SEQ's flops.
# The models have no delays, so a flop whose clock passes more tree buffers than its
# predecessor's can take the predecessor's new value on the same edge and drop a bit.
# The output buffer of each flop and latch (Q or QN from int_fwire_IQ or IQN) is given
# 10 ps, the models' time step, so every flop samples before any flop's output moves.
# Clock gates and all other cells keep zero delay, so the clock tree still adds none.
models=$out/asap7_cells.v
set -- "$cells"/asap7sc7p5t_*.v "$cells"/empty.v
[ -f "$1" ] && [ -f "$cells/empty.v" ] || fail "no cell models in $cells"
: > "$models"
for flavour in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
    -e 's/^\([[:space:]]*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
    "$@" >> "$models"
done
delayed=$(grep -c 'buf #0.01 (QN\?, int_fwire_IQN\?);' "$models") || true
[ "$delayed" -gt 0 ] || fail "no flop output buffers found to delay in $cells"

# NETLISTS AND TRACED CHAINS
netlists=""
partition_chains=""
if [ -n "$partition_odb" ]; then
  mkdir -p "$out/partition"
  ODB=$partition_odb OUT=$out/partition \
    openroad -exit -no_splash -threads 4 "$root/scripts/scan_shift_sim.tcl" > "$out/partition/trace.log" 2>&1 \
    || fail "partition netlist or trace, see $out/partition/trace.log"
  grep -E '^(FAIL|trace)' "$out/partition/trace.log" | sed 's/^/partition /'
  netlists=$out/partition/acl_lookup.v
  partition_chains=$out/partition/chains.txt
fi
ODB=$odb OUT=$out PARTITION_CHAINS=$partition_chains \
  openroad -exit -no_splash -threads 4 "$root/scripts/scan_shift_sim.tcl" > "$out/trace.log" 2>&1 \
  || fail "netlist or trace, see $out/trace.log"
grep -E '^(FAIL|trace)' "$out/trace.log"
netlists="$netlists $out/$level.v"

# SIMULATION
define=""
[ "$level" = daman_acl ] && define=-DTOP
iverilog -g2012 $define -I "$out" -o "$out/scan_shift_sim.vvp" "$root/scripts/scan_shift_sim.sv" \
  $netlists "$models" "$root"/tb/models/*.sv > "$out/compile.log" 2>&1 \
  || fail "compilation, see $out/compile.log"
vvp -n "$out/scan_shift_sim.vvp" > "$out/sim.log" 2>&1 || fail "simulation, see $out/sim.log"
grep -E '^(PASS|FAIL)' "$out/sim.log" || true

summary=$(grep -E '^scan shift: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log") || fail "no summary in $out/sim.log"
echo "$summary"
case $summary in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
