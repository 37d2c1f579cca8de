#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 5 ]]; then
  echo "usage: $0 OUT_DIR RTL_FILE SED_SCRIPT pass|fail TEST..." >&2
  exit 2
fi
out=$1
target=$2
edit=$3
expect=$4
shift 4
tests=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
name=$(basename "$edit" .sed)

if [[ $expect != pass && $expect != fail ]]; then
  echo "bench_case: expected verdict must be pass or fail, not $expect" >&2
  exit 2
fi
for tool in verilator jq sed timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "bench_case $name: FAIL, $tool not found" >&2
    exit 1
  fi
done

# edited copy
mkdir -p "$out"
copy=$out/$(basename "$target")
cp "$root/$target" "$copy"
if ! sed -i -f "$root/$edit" "$copy"; then
  echo "bench_case $name: FAIL, sed -f $edit did not apply" >&2
  exit 1
fi
if cmp -s "$root/$target" "$copy"; then
  echo "bench_case $name: FAIL, $edit leaves $target unchanged" >&2
  exit 1
fi
echo "bench_case $name: $target edited by $edit"
diff -u "$root/$target" "$copy" > "$out/edit.diff" || true

# build, with the copy in place of the file it was made from
mapfile -t rtl < <(jq -r '.files[]' "$root/design.json")
mapfile -t bench < <(jq -r '.bench.files[]' "$root/design.json")
top=$(jq -r '.bench.top' "$root/design.json")
period=$(jq -r '.clocks[0].period_ns' "$root/design.json")
sources=()
for file in "${rtl[@]}"; do
  if [[ $file == "$target" ]]; then sources+=("$copy"); else sources+=("$root/$file"); fi
done
for file in "${bench[@]}"; do sources+=("$root/$file"); done
sources+=("$root/tb/asap7_cell_models.sv")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module "$top" --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j 4 --Mdir "$out/obj" -o bench \
    "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "bench_case $name: FAIL, build error, see $out/build.log" >&2
  exit 1
fi

# runs, each judged by the bench's own last line
status=0
for test in "${tests[@]}"; do
  log=$out/run.$test.log
  timeout 120 "$out/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  [[ -n $verdict ]] || verdict="no verdict"
  grep '^ERROR' "$log" | head -n 4 || true
  echo "bench_case $name: test=$test: $verdict"
  if [[ $expect == pass && $verdict != "BENCH PASS" ]]; then status=1; fi
  if [[ $expect == fail && $verdict == "BENCH PASS" ]]; then status=1; fi
done

if [[ $status -ne 0 ]]; then
  echo "bench_case $name: FAIL, not every run was a bench $expect"
  exit 1
fi
echo "bench_case $name: PASS, every run was a bench $expect"
