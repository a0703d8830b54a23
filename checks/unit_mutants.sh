#!/usr/bin/env bash
# Mutants of the RTL against one unit bench in Verilator, beside a clean copy
set -u

if [ $# -lt 5 ]; then
  echo "usage: $0 SOURCE_ROOT OUT TOP BENCH_FILE PATCH..."
  exit 2
fi
root=$(cd "$1" && pwd) || exit 2
mkdir -p "$2"
out=$(cd "$2" && pwd)
top=$3
test -f "$4" || { echo "no bench $4"; exit 2; }
bench=$(cd "$(dirname "$4")" && pwd)/$(basename "$4")
shift 4

# One copy of rtl/: patch, build, run
# The verdict goes to status.txt: "patch", "build", "timeout" or the bench's exit code.
run_copy() {
  local name=$1 patch=$2 dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp -r "$root/rtl" "$dir/src/"
  if [ -n "$patch" ] && ! (cd "$dir/src" && patch -p1 --quiet < "$patch") > "$dir/patch.log" 2>&1; then
    echo patch > "$dir/status.txt"
    return
  fi

  if ! (cd "$dir/src" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" --Mdir "$dir/obj" -o bench \
      rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/rfi_clock_gate.sv rtl/rfi_regfile.sv "$bench") > "$dir/build.log" 2>&1; then
    echo build > "$dir/status.txt"
    return
  fi

  timeout 600 "$dir/obj/bench" +seed=1 > "$dir/run.log" 2>&1
  local code=$?
  if [ $code = 124 ]; then echo timeout; else echo $code; fi > "$dir/status.txt"
}

# Copies in the background
# Two at a time, so that with -j 2 each the check never takes more than four threads.
names=(clean)
run_copy clean "" &
for patch in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do wait -n; done
  names+=("$(basename "$patch" .patch)")
  run_copy "${names[-1]}" "$(cd "$(dirname "$patch")" && pwd)/$(basename "$patch")" &
done
wait

# First error line of a run, or its last line
first_message() {
  grep -m1 -E '^ERROR|%Error|%Fatal' "$1" || tail -1 "$1"
}

bad=0
status=$(cat "$out/clean/status.txt" 2>/dev/null)
if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$out/clean/run.log"; then
  echo "clean copy: BENCH PASS"
else
  echo "clean copy: FAILS (status ${status:-none})"
  if [ "$status" = build ]; then tail -n 5 "$out/clean/build.log"; else tail -n 5 "$out/clean/run.log" 2>/dev/null; fi
  bad=1
fi

for name in "${names[@]:1}"; do
  dir=$out/$name
  status=$(cat "$dir/status.txt" 2>/dev/null)
  case $status in
    patch)   echo "$name: not judged (patch does not apply)"; bad=1 ;;
    build)   echo "$name: not judged (build fails: $(grep -m1 '%Error' "$dir/build.log" || tail -1 "$dir/build.log"))"; bad=1 ;;
    timeout) echo "$name: not judged (bench still running after 600 s)"; bad=1 ;;
    0)
      if grep -q '^BENCH FAIL' "$dir/run.log"; then
        echo "$name: killed ($(first_message "$dir/run.log"))"
      elif grep -q '^BENCH PASS' "$dir/run.log"; then
        echo "$name: SURVIVES"; bad=1
      else
        echo "$name: not judged (exit 0 without a BENCH line)"; bad=1
      fi ;;
    [0-9]*)  echo "$name: killed ($(first_message "$dir/run.log"))" ;;
    *)       echo "$name: not judged (no status)"; bad=1 ;;
  esac
done
exit $bad
