#!/usr/bin/env bash
# Hand mutants of the sources against the testbench: a clean copy and one copy
# for each patch are built side by side, and every run of tb/runs.txt is run on each.
# Exits non-zero if the clean copy fails, a patch does not apply or build, or a mutant survives.
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 SOURCE_ROOT OUT PATCH..."
  exit 2
fi
root=$(cd "$1" && pwd) || exit 2
mkdir -p "$2"
out=$(cd "$2" && pwd)
shift 2

# A copy of the sources with one patch applied, built and run in the background
run_copy() {
  local name=$1 patch=$2
  rm -rf "$out/$name"
  mkdir -p "$out/$name/src"
  cp -r "$root/rtl" "$root/model" "$root/tb" "$out/$name/src/"
  if [ -n "$patch" ] && ! (cd "$out/$name/src" && patch -p1 --quiet < "$patch"); then
    echo "patch does not apply" > "$out/$name/result.txt"
    return
  fi
  "$out/$name/src/tb/run.sh" "$out/$name/run" > "$out/$name/result.txt" 2>&1
}

run_copy clean "" &
for patch in "$@"; do
  run_copy "$(basename "$patch" .patch)" "$(cd "$(dirname "$patch")" && pwd)/$(basename "$patch")" &
done
wait

bad=0
if ! grep -q '^[0-9]* passed, 0 failed' "$out/clean/result.txt"; then
  echo "clean copy: FAILS"
  tail -5 "$out/clean/result.txt"
  bad=1
else
  echo "clean copy: $(grep '^[0-9]* passed' "$out/clean/result.txt")"
fi
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  failing=$(grep '^FAIL ' "$out/$name/result.txt" | awk '{print $2}' | tr '\n' ' ')
  if [ -n "$failing" ]; then
    echo "$name: killed by $failing"
    grep -m1 '^FAIL ' "$out/$name/result.txt" | sed 's/^FAIL *[^ ]* *[0-9.]* s  */    /'
  elif grep -q '^[0-9]* passed, 0 failed' "$out/$name/result.txt"; then
    echo "$name: SURVIVES"
    bad=1
  else
    echo "$name: not judged ($(tail -1 "$out/$name/result.txt"))"
    bad=1
  fi
done
exit $bad
