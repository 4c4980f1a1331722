#!/bin/bash
# Rebuild a bench that signoff has built, with the latency probes and the partition rules bound,
# and repeat its runs. The sign-off bench may not bind into the design, so these run here.
# Usage: scripts/latency_runs.sh FOLDER OUT, where FOLDER holds build.log.cmd and run.*.log.cmd
# (bench/ or gatesim/final/ of a signoff --out folder) and OUT is a new folder.
set -euo pipefail

source_folder=$1
out=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# BUILD
build=$(sed -e "s#--Mdir [^ ]*#--Mdir $out/obj#" "$source_folder/build.log.cmd")
eval "$build $root/tb/sam_latency_probes.sv $root/tb/sam_partition_rules.sv" > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j "${JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1

# RUNS
failed=0
for command_file in "$source_folder"/run.*.log.cmd; do
  name=$(basename "$command_file" .log.cmd)
  run=$(sed -e "s#[^ ]*/obj/bench #$out/obj/bench #" "$command_file")
  eval "$run +latency" > "$out/$name.log" 2>&1 || true
  verdict=$(tail -n 20 "$out/$name.log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1 || true)
  figures=$(grep -E '^FIGURE (broadcast|merge)_latency_cycles' "$out/$name.log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  echo "$name: ${verdict:-no verdict} ${figures}"
  case "$verdict" in
    "BENCH PASS") ;;
    *) failed=1 ;;
  esac
done
exit $failed
