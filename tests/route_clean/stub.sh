#!/bin/sh
# Stand-in for openroad in tests/route_clean/run.sh: the first argument picks the outcome, the second is
# the stage's script, which is not read. The pin list that flow/route_clean.sh hands on must exist.
n=$(wc -l < "$ROUTE_CLEAN_PINS") || exit 2
echo "pin list holds $n pins"
case $1 in
  pass) exit 0 ;;
  new-pins) [ "$n" -ge 2 ] && exit 0
    echo "[ERROR DRT-1231] Pin u_x.q[$n]\$_DFF_P_/SE does not have access point"; exit 1 ;;
  same-pin) echo "[ERROR DRT-1231] Pin u_x.q[0]\$_DFF_P_/SE does not have access point"; exit 1 ;;
  always-new) echo "[ERROR DRT-1231] Pin u_x.q[$n]\$_DFF_P_/SE does not have access point"; exit 1 ;;
  other) echo "[ERROR DRT-0073] No access point for u_x.q[0]\$_DFF_P_/SE."; exit 1 ;;
  *) exit 2 ;;
esac
