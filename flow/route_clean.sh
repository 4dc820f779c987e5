#!/bin/sh
# Runs the marker-clearing stage (flow/route_clean.tcl) and starts it again when the router stops on
# DRT-1231 (a pin without an access point): each try begins again from 8_route_drt and also takes out the
# wires of the nets of every pin that an earlier try named, then routes them again. The router stops so at
# pins of nets that the stage did not touch, whose kept wires reach the pin away from the access points
# that the router finds on reading the routed database. Any other failure, a try that names no new pin,
# and a fifth try all end the stage with a failure.
# Usage: route_clean.sh OPENROAD_COMMAND LOG_NAME (OPENROAD_COMMAND is word-split, as make passes it)
set -u
openroad=$1
log_name=$2
log_dir=$BUILD_DIR/logs
pins=$BUILD_DIR/route_clean_pins.txt
rm -f "$pins"
: > "$pins"
try=1
while [ $try -le 5 ]; do
  log=$log_dir/${log_name}_try$try.log
  if ROUTE_CLEAN_PINS=$pins $openroad flow/route_clean.tcl > "$log" 2>&1; then
    cp "$log" "$log_dir/$log_name.log"
    echo "route_clean: passed at try $try"
    exit 0
  fi
  # the router's message: [ERROR DRT-1231] Pin INST/PIN does not have access point.
  new=$(sed -n 's/^.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log")
  if [ -z "$new" ]; then
    cp "$log" "$log_dir/$log_name.log"
    tail -20 "$log"
    echo "route_clean: try $try failed, and not on DRT-1231"
    exit 1
  fi
  fresh=$(printf '%s\n' "$new" | grep -vxF -f "$pins")
  if [ -z "$fresh" ]; then
    cp "$log" "$log_dir/$log_name.log"
    tail -20 "$log"
    echo "route_clean: try $try stopped on DRT-1231 only at pins whose nets an earlier try had taken out"
    exit 1
  fi
  printf '%s\n' "$fresh" >> "$pins"
  echo "route_clean: try $try stopped on DRT-1231 at:" $fresh
  try=$((try + 1))
done
cp "$log" "$log_dir/$log_name.log"
echo "route_clean: five tries stopped on DRT-1231"
exit 1
