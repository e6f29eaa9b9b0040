#!/bin/bash
# Writes what a build ran on: the commit, the tools and the machine.
out=${1:?usage: manifest.sh OUT}
mkdir -p "$(dirname "$out")"
{
  echo "commit $(git rev-parse HEAD 2>/dev/null || echo unknown)$(git diff --quiet 2>/dev/null || echo ' (with local changes)')"
  echo "checkout $(pwd)"
  echo "openroad $(openroad -version 2>&1 | head -1)"
  echo "openroad_sha256 $(sha256sum "$(command -v openroad.bin || command -v openroad)" | cut -c1-16)"
  echo "yosys $(yosys -V 2>&1 | head -1)"
  echo "yosys_sha256 $(sha256sum "$(command -v yosys)" | cut -c1-16)"
  echo "orfs_scripts_sha256 $(cd "$FLOW_HOME" && find scripts platforms/asap7 -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)"
  echo "signoff $(signoff --version 2>&1 | head -1)"
  echo "glibc $(ldd --version 2>&1 | head -1)"
  echo "cpu $(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2 | xargs)"
  echo "cpu_flags $(grep -m1 '^flags' /proc/cpuinfo | tr ' ' '\n' | grep -x -E 'avx|avx2|fma|fma4|avx512f|avx512vl' | tr '\n' ' ')"
  echo "cpus_online $(getconf _NPROCESSORS_ONLN), cpus_allowed $(python3 -c 'import os; print(len(os.sched_getaffinity(0)))')"
  echo "flow_threads ${FLOW_THREADS:-unset}, omp_num_threads ${OMP_NUM_THREADS:-unset}, glibc_tunables ${GLIBC_TUNABLES:-unset}"
} > "$out"
cat "$out"
