#!/bin/sh
# usage: model/murphi/run.sh [output directory]
set -u

models=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
mkdir -p "$out"
status=0

if ! command -v rumur > /dev/null 2>&1; then
  echo "FAIL rumur is not installed (apt package rumur)"
  exit 1
fi

# check NAME MODEL EXPECT [CONSTANT VALUE]...
# EXPECT is "pass", or the error text that a counterexample replay must report
check() {
  name=$1
  model=$2
  expect=$3
  shift 3
  cp "$models/$model" "$out/$name.m"
  while [ $# -gt 0 ]; do
    sed -i "s/^  $1: .*;/  $1: $2;/" "$out/$name.m"
    if ! grep -q "^  $1: $2;" "$out/$name.m"; then
      echo "FAIL $name: no constant $1 in $model"
      status=1
      return
    fi
    shift 2
  done

  if ! rumur --quiet --threads 4 --deadlock-detection stuck "$out/$name.m" --output "$out/$name.c" ||
     ! cc -std=c11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread; then
    echo "FAIL $name: verifier did not build"
    status=1
    return
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | cut -d' ' -f1)

  if [ $code -eq 124 ]; then
    result="FAIL ran past five minutes"
  elif [ "$expect" = pass ]; then
    if grep -q 'No error found' "$out/$name.log"; then
      result=pass
    else
      result="FAIL $(grep -m1 -A1 'error trace\|violated' "$out/$name.log" | tr -s '\t\n' '  ')"
    fi
  elif grep -q 'error(s) found' "$out/$name.log" && grep -q "$expect" "$out/$name.log"; then
    result="counterexample reproduced ($expect)"
  else
    result="FAIL expected: $expect"
  fi
  case $result in
    FAIL*) status=1 ;;
  esac
  echo "$name: ${states:-?} states, ${seconds} s, $result"
}

check messages replay_messages.m pass
check pipeline_timer replay_pipeline.m pass
check pipeline_no_timer replay_pipeline.m pass TIMEOUT_SETTING 0

# each earlier rule must still fail
check messages_drain_window_only replay_messages.m "transaction flit discarded at restart" DRAIN_WAITS_FOR_UNSENT false
check messages_rewind_kept replay_messages.m "pending rewind targets a stored flit" ACK_MOVES_REWIND false
check messages_stale_back replay_messages.m "ack or nak for a flit that was never sent" RESTART_CLEARS_BACK false
check pipeline_restart_in_build replay_pipeline.m "more committed than unsent flits" RESTART_WAITS_FOR_BUILD false
check pipeline_read_slot_written replay_pipeline.m "slot rewritten while the mapper reads it" BUILD_AVOIDS_READ_SLOT false
check pipeline_read_hold replay_pipeline.m "drain ends and every transaction is acknowledged" READ_HOLD_ENDS_WHEN_IDLE false TIMEOUT_SETTING 0
check pipeline_read_hold_lanes replay_pipeline.m "drain ends and every transaction is acknowledged" READ_HOLD_WAITS_FOR_LINK_IDLE true TIMEOUT_SETTING 0
check pipeline_stop_in_word replay_pipeline.m "link starts again" STOP_AT_WHOLE_WORDS false

exit $status
