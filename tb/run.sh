#!/usr/bin/env bash
# Build the canceller testbench with Verilator and run every entry of tb/runs.txt
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-/var/cache/queenstown/tb}
mkdir -p "$out"

cd "$root"
sources=$(grep -v '^\s*$' rtl/rfi_canceller.f rtl/sim/sim.f | cut -d: -f2)
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module rfi_canceller_tb --Mdir "$out/obj" -o bench \
    $sources model/rfi_model_pkg.sv tb/rfi_tb_pkg.sv tb/rfi_canceller_tb.sv tb/rfi_gate_probe.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, $(grep -c . tb/runs.txt) failed"
  exit 1
fi

passed=0
failed=0
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $line +period_ns=0.709 +verilator+quiet > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  # The simulator's own closing lines start with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'ERROR\|Error\|watchdog' "$log")"
  fi
done < tb/runs.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
