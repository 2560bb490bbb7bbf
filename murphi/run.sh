#!/usr/bin/env bash
# Model check the protocol models with rumur; "run.sh cases" shows each fix's counterexample instead
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/murphi}
limit=300
mode=${1:-check}
mkdir -p "$work" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

passed=0
failed=0

# build one verifier: name, model file, threads, errors to collect, then constant overrides NAME=value
build() {
  local name=$1 model=$2 threads=$3 errors=$4
  shift 4
  cp "$model" "$work/$name.m"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant: " "$work/$name.m"; then
      echo "FAIL $name: no constant $constant in $(basename "$model")"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$work/$name.m"
  done
  rumur --threads "$threads" --max-errors "$errors" --deadlock-detection stuck --pack-state off \
    --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 &&
  cc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1 ||
  { echo "FAIL $name: cannot build, see $work/$name.rumur.log and $name.cc.log"; return 1; }
}

# run one verifier under the time limit; sets status (0 clean, 1 error found, 2 other), the log and the
# messages of the errors found
verify() {
  local name=$1 start end code
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  code=$?
  end=$(date +%s)
  seconds=$((end - start))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1)

  # an invariant, assertion or stuck state comes with "error trace for", a liveness property with "violated"
  found=$({ grep -A2 'error trace for' "$work/$name.log" | sed -n '3~4p'
            grep -o 'liveness property ".*" violated' "$work/$name.log"; } | sed 's/^[[:space:]]*//')
  if [ "$code" -eq 124 ]; then
    status=2
    echo "FAIL $name: time limit of $limit s reached"
  elif [ "$code" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    status=0
  elif [ -n "$found" ]; then
    status=1
  else
    status=2
    echo "FAIL $name: verifier ended with code $code and no verdict, see $work/$name.log"
  fi
}

# check one model: name, model file, then constant overrides NAME=value
check() {
  local name=$1 model=$2
  shift 2
  if build "$name" "$model" 4 1 "$@"; then
    verify "$name"
    if [ "$status" -eq 0 ]; then
      echo "PASS $name: $states in $seconds s"
      passed=$((passed + 1))
      return
    elif [ "$status" -eq 1 ]; then
      echo "FAIL $name: $(echo "$found" | head -1)"
      echo "     trace in $work/$name.log"
    fi
  fi
  failed=$((failed + 1))
}

# A fix turned off must give its counterexample among the first errors found (one unless given as
# ERRORS=n). One thread keeps the shortest traces stable.
counterexample() {
  local name=$1 model=$2 expected=$3 errors=1
  shift 3
  if [ "${1%%=*}" = ERRORS ]; then
    errors=${1#*=}
    shift
  fi
  if build "$name" "$model" 1 "$errors" "$@"; then
    verify "$name"
    if [ "$status" -eq 1 ] && echo "$found" | grep -q "$expected"; then
      echo "PASS $name: $expected"
      passed=$((passed + 1))
      return
    elif [ "$status" -ne 2 ]; then
      echo "FAIL $name: expected \"$expected\", see $work/$name.log"
    fi
  fi
  failed=$((failed + 1))
}

case $mode in
  check)
    check messages "$here/messages.m"
    check pipeline "$here/pipeline.m"
    ;;
  cases)
    counterexample case1_epoch_reset "$here/messages.m" "ACK released a write it was not sent for" ERRORS=20 KEEP_EPOCH=false MAX_RESETS=1
    counterexample case2_no_held "$here/messages.m" "peer log count matches the peer log" HELD_REPLY=false
    counterexample case3_log_dropped_in_replay "$here/messages.m" "peer log count matches the peer log" LOG_IN_REPLAY=false
    counterexample case4_no_abort "$here/messages.m" "deadlock" ABORT_ON_LINK_RESET=false
    counterexample case5_expected_zero "$here/messages.m" "LOG out of sequence" UNSET_EXPECTED=false
    # With the volume in the match, the late ACK finds only a write of its own volume after the sequence
    # has come round, so the case keeps the volume out and repeats off to show the other-volume write.
    counterexample ack_after_abort "$here/messages.m" "ACK released a write it was not sent for" EPOCH_ON_LINK_RESET=false ACK_MATCHES_VOLUME=false ACK_REPEATS=false
    counterexample stale_held "$here/messages.m" "peer log count matches the peer log" HELD_TAGGED=false
    counterexample write_before_link_reset "$here/messages.m" "peer log count matches the peer log" DROP_BEFORE_HELD=false
    counterexample write_before_held_reply "$here/messages.m" "peer log count matches the peer log" HELD_BEFORE_WRITE=false
    counterexample lost_link_reset "$here/messages.m" "deadlock" RESEND_RESET=false
    counterexample ack_after_reuse "$here/messages.m" "ACK released a write it was not sent for" ACK_MATCHES_VOLUME=false
    # The drain check is off where a safety check is expected, which keeps the trace cycle by cycle.
    counterexample scoreboard_bypass "$here/pipeline.m" "sequence taken twice" DRAIN_CHECK=false SCOREBOARD_BYPASS=false
    counterexample write_back_port "$here/pipeline.m" "scoreboard read and write in one cycle" DRAIN_CHECK=false WRITE_BACK_STALL=false
    counterexample insert_meets_free "$here/pipeline.m" "match vector holds every open older overlapping entry" DRAIN_CHECK=false EXCLUDE_FREEING=false
    counterexample send_meets_link_reset "$here/pipeline.m" "deadlock" ABORT_SAME_CYCLE_SEND=false
    counterexample ack_meets_abort "$here/pipeline.m" "write ended by LINK_RESET acknowledged OK" DRAIN_CHECK=false ABORT_QUIET=false
    counterexample search_meets_pick "$here/pipeline.m" "release of an entry not open or already released" DRAIN_CHECK=false SEARCH_SKIPS_PICKS=false
    counterexample candidate_meets_release "$here/pipeline.m" "release of an entry not open or already released" DRAIN_CHECK=false CANDIDATES_SKIP_LEAVING=false
    counterexample abort_meets_slow_pick "$here/pipeline.m" "write ended by LINK_RESET acknowledged OK" DRAIN_CHECK=false ABORT_ENDS_PICK=false
    counterexample abort_overtakes_older "$here/pipeline.m" "host ack ahead of an earlier overlapping write" DRAIN_CHECK=false ABORT_WAITS_CLEAR=false
    ;;
  *)
    echo "usage: run.sh [check|cases]"
    exit 2
    ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
