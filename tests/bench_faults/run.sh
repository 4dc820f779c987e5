#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench_faults
jobs=${BENCH_FAULT_JOBS:-4}
mkdir -p "$out"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
if [ ${#sources[@]} -eq 0 ]; then
  echo "FAIL design.json lists no RTL file"
  exit 1
fi

# the bench built by Verilator on one copy of the RTL
build() {
  local name=$1 rtl=$2
  local files=("$root/tests/bench_faults/clock_gate_cell.sv" "$rtl/fakeregfile_128x64.sv")
  for source in "${sources[@]}"; do
    files+=("$rtl/${source#rtl/}")
  done
  rm -rf "$out/$name.obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module flm_tb -o bench \
    -Mdir "$out/$name.obj" -j "$jobs" -I"$root/tb" "${files[@]}" "$root/tb/flm_tb.sv" > "$out/$name.build.log" 2>&1
}

# a build failure, a crash or a time-out is written into the run's log
simulate() {
  local name=$1 run=$2
  if ! build "$name" "$3"; then
    tail -20 "$out/$name.build.log"
    echo "FAIL $name: Verilator could not build the bench" > "$out/$name.log"
    return
  fi
  (cd "$root" && timeout 300 "$out/$name.obj/bench" +verilator+seed+1 $run +period_ns=1) > "$out/$name.log" 2>&1 \
    || echo "bench exit status $?" >> "$out/$name.log"
}

# broken copies of the RTL; each patch names its run on a line 'bench run: PLUSARGS' above the diff
faults=()
runs=()
for patch_file in "$root"/tests/cases/bench_*.patch; do
  [ -e "$patch_file" ] || continue
  name=$(basename "$patch_file" .patch)
  run=$(sed -n 's/^bench run: //p' "$patch_file")
  faults+=("$name")
  runs+=("$run")
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$out/$name/rtl"
  if [ -z "$run" ]; then
    echo "FAIL $name: the patch names no bench run" > "$out/$name.log"
    continue
  fi
  if ! patch -s -d "$out/$name" -p1 < "$patch_file" > "$out/$name.patch.log" 2>&1; then
    echo "FAIL $name: the fault no longer applies to the RTL" > "$out/$name.log"
    continue
  fi
  simulate "$name" "$run" "$out/$name/rtl" &
done

if [ ${#faults[@]} -eq 0 ]; then
  echo "FAIL no bench fault case found in tests/cases"
  exit 1
fi

# the same runs on the RTL itself, which must pass
mapfile -t design_runs < <(printf '%s\n' "${runs[@]}" | grep -v '^$' | sort -u)
for index in "${!design_runs[@]}"; do
  simulate "design$index" "${design_runs[$index]}" "$root/rtl" &
done
wait

status=0
for index in "${!design_runs[@]}"; do
  log=$out/design$index.log
  if [ "$(grep -c '^BENCH' "$log")" -ne 1 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^bench exit status' "$log"; then
    echo "FAIL the RTL does not pass ${design_runs[$index]}"
    grep -m3 -E '^(FAIL|BENCH)' "$log" || tail -3 "$log"
    status=1
  else
    echo "design ${design_runs[$index]}: BENCH PASS"
  fi
done

# a fault counts as caught when its run reports a bench failure and does not pass
for index in "${!faults[@]}"; do
  name=${faults[$index]}
  log=$out/$name.log
  if grep -q '^FAIL' "$log"; then
    cat "$log"
    status=1
  elif grep -q '^BENCH FAIL' "$log" && ! grep -q '^BENCH PASS' "$log"; then
    echo "fault $name (${runs[$index]}): $(grep -m1 '^BENCH FAIL' "$log")"
  else
    echo "FAIL fault $name was not caught by ${runs[$index]}"
    grep -m3 -E '^BENCH' "$log" || tail -3 "$log"
    status=1
  fi
done
exit $status
