#!/usr/bin/env bash
# Test of flow/route_clean.sh, the driver of the marker-clearing stage, with a stand-in for openroad
# (stub.sh): a passing stage ends at the first try; a stage that stops on DRT-1231 at a new pin each try is
# started again with the pins gathered and passes; a stop on DRT-1231 at a pin already gathered, a failure
# of another kind, and stops at five new pins all fail. The Tcl side (route_clean.tcl) is not run here.
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/build/logs"
fails=0
expect() {
  local mode="$1" want_rc="$2" want_pins="$3"
  (cd "$work" && BUILD_DIR=build sh "$repo/flow/route_clean.sh" "sh $here/stub.sh $mode" 10_route_clean > out.txt 2>&1)
  local rc=$?
  local pins
  pins=$(wc -l < "$work/build/route_clean_pins.txt")
  if [ "$rc" -ne "$want_rc" ] || [ "$pins" -ne "$want_pins" ] || [ ! -s "$work/build/logs/10_route_clean.log" ]; then
    echo "FAIL $mode: exit $rc (want $want_rc), $pins pins gathered (want $want_pins)"
    cat "$work/out.txt"
    fails=$((fails + 1))
  else
    echo "ok   $mode: exit $rc, $pins pins gathered"
  fi
  rm -f "$work/build/logs/10_route_clean.log"
}
expect pass 0 0
expect new-pins 0 2
expect same-pin 1 1
expect other 1 0
expect always-new 1 5
[ "$fails" -eq 0 ] && echo "route_clean driver: all cases as expected"
