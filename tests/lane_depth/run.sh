#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lane_depth
mkdir -p "$out"

for depth in 1 2 3; do
  rm -rf "$out/depth$depth"
  verilator --binary --timing -Wall -GDEPTH=$depth --top-module lane_depth_tb -Mdir "$out/depth$depth" \
    "$root/tests/lane_depth/lane_depth_tb.sv" "$root/rtl/flm_distributor.sv" "$root/rtl/flm_lane.sv" > "$out/build$depth.log" 2>&1 \
    || { tail -20 "$out/build$depth.log"; echo "FAIL build at depth $depth"; exit 1; }
  "$out/depth$depth/Vlane_depth_tb" > "$out/run$depth.log"
  grep '^depth' "$out/run$depth.log" | tee "$out/result$depth.txt"
  grep '^stalled' "$out/run$depth.log" | tee "$out/stalled$depth.txt"
done

status=0
for depth in 1 2 3; do
  if [ "$(wc -l < "$out/result$depth.txt")" -ne 3 ] || [ "$(wc -l < "$out/stalled$depth.txt")" -ne 3 ] \
    || grep -qv 'errors 0$' "$out/result$depth.txt" "$out/stalled$depth.txt"; then
    echo "FAIL depth $depth did not deliver every word intact"
    status=1
  fi
  cut -d' ' -f3- "$out/result$depth.txt" > "$out/figures$depth.txt"
done

if ! cmp -s "$out/figures1.txt" "$out/figures2.txt" || ! cmp -s "$out/figures1.txt" "$out/figures3.txt"; then
  echo "FAIL cycle counts differ between depths"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS cycle counts equal at depths 1, 2 and 3"
fi
exit $status
