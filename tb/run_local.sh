#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

runs=(
  "+test=smoke"
  "+test=shapes"
  "+test=cands"
  "+test=ctu +recon_delay=600"
  "+test=filter"
  "+test=stall"
  "+test=collide"
  "+test=reset_mid"
  "+test=reset_table"
  "+test=reset_min"
  "+test=latency"
  "+test=workload"
)
# each argument replaces the list with one run, for example "+test=stall +seed=3"
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# BUILD
mkdir -p build/tb
rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
bench=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -j 2 --timescale 1ns/1ps \
  --top-module timd_tb -Mdir build/tb/obj \
  "${rtl[@]}" tb/models/*.sv "${bench[@]}" > build/tb/verilator.log 2>&1 \
  || { tail -n 30 build/tb/verilator.log; exit 1; }

# RUNS
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="build/tb/$name.log"
  start=$(date +%s%N)
  build/tb/obj/Vtimd_tb $plusargs +period_ns=1.0 > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$(( failed + 1 ))
    last=$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")
  fi
  printf '%-32s %7d ms  %s\n' "$name" "$milliseconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf '%d runs, %d failed, %d ms\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
