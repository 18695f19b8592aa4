#!/usr/bin/env bash
# Protocol model runs

set -u
cd "$(dirname "$0")/.."

out=build/murphi
limit=300
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

# check the tools
for tool in rumur gcc timeout sed grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

failed=0
summary=()

# copy a model and set its constants
configure() {
  local model=$1 target=$2
  shift 2
  cp "$model" "$target"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if [ "$(grep -c "^  $key : .*;" "$target")" != 1 ]; then
      echo "FAIL: $model has no single constant $key"
      return 1
    fi
    sed -i -E "s/^(  $key : ).*;/\1$value;/" "$target"
  done
}

# run one variant; an empty expectation means it must pass
run() {
  local name=$1 expect=$2 model=$3
  shift 3
  local base=$out/$name
  local log=$base.log

  echo "== $name ($(basename "$model") $*)"
  if ! configure "$model" "$base.m" "$@"; then
    failed=1
    summary+=("$name|configuration error||")
    return
  fi

  echo "   generating the checker"
  if ! rumur --threads "$threads" --deadlock-detection stuck \
       --counterexample-trace diff "$base.m" --output "$base.c" > "$base.rumur.log" 2>&1; then
    cat "$base.rumur.log"
    echo "FAIL: rumur could not translate $name"
    failed=1
    summary+=("$name|rumur error||")
    return
  fi

  echo "   compiling"
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.gcc.log" 2>&1; then
    cat "$base.gcc.log"
    echo "FAIL: gcc could not build $name"
    failed=1
    summary+=("$name|gcc error||")
    return
  fi

  echo "   checking, at most $limit s"
  local start=$SECONDS
  timeout "$limit" "$base" > "$log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -E "^[[:space:]]+[0-9]+ states, " "$log" | tail -n 1 | awk '{print $1}')
  local message
  message=$(grep -A 2 -E "error trace for the error|liveness property .* violated" "$log" \
            | grep -v -E "^$|error trace for the error" | head -n 1 | sed -E 's/^[[:space:]]+//; s/:$//')

  # judge the outcome
  local result
  if [ "$status" = 124 ]; then
    result="FAIL: time-out after $limit s"
  elif [ -z "$expect" ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
      result="pass"
    else
      result="FAIL: $message"
    fi
  elif [ "$status" != 0 ] && [[ "$message" == *"$expect"* ]]; then
    result="expected failure: $message"
  elif [ "$status" = 0 ]; then
    result="FAIL: no error found where \"$expect\" was expected"
  else
    result="FAIL: \"$message\" where \"$expect\" was expected"
  fi

  echo "   $result, ${states:-?} states, $took s"
  case $result in
    FAIL*) failed=1 ;;
  esac
  summary+=("$name|$result|${states:-?}|$took")
}

msg=model/murphi/irl_msg.m
pipe=model/murphi/irl_pipe.m

errors="START_RUN=true START_SEQ=6 RESET_MAX=0 LINKUP_MAX=0 CORRUPT_MAX=2 FLITS=3 LOOP=3"
errors_one="START_RUN=true START_SEQ=6 RESET_MAX=0 LINKUP_MAX=0 CORRUPT_MAX=1 FLITS=3 LOOP=3"
restart="START_RUN=false CORRUPT_MAX=1 RESET_MAX=1 LINKUP_MAX=1 FLITS=2 LOOP=3"
retire="LINKS=2 START_RUN=true RESET_MAX=0 LINKUP_MAX=0 CORRUPT_MAX=1 FLITS=3 LOOP=2"
dead="LINKS=2 START_RUN=true RESET_MAX=0 LINKUP_MAX=0 CORRUPT_MAX=0 FLITS=3 LOOP=2 DEAD_LINK=true"

# models with the rules as they stand
run msg_errors "" $msg $errors
run msg_restart "" $msg $restart
run msg_retire "" $msg $retire
run msg_dead "" $msg $dead
run pipe "" $pipe

# the specification's current NAK rule, without the replay count
current="NAK_IN_CONTROL=false IGNORE_STALE_NAK=false"
run msg_current "" $msg $errors $current MISS_MAX=3 COUNT_REPLAYS=false
run pipe_current "" $pipe NAK_EVERY_SLOT=false IGNORE_STALE_NAK=false COUNT_REPLAYS=false
run pipe_current_short "" $pipe NAK_EVERY_SLOT=false IGNORE_STALE_NAK=false COUNT_REPLAYS=false "NAK_REPEAT=RT_ACK - 4"

# counterexamples to the rules as first written
first="EARLY_NAK=false NAK_IN_CONTROL=false NAK_ON_BAD=false IGNORE_STALE_NAK=false"
run cex_stale_sync "DATA before the link runs" $msg $restart DOWN_HOLD=false
run cex_silent_drop "frees a flit that the receiver did not take" $msg $errors $first COUNT_REPLAYS=false
run cex_replay_chain "replay without a corruption" $msg $errors_one $first
run cex_miss_cleared "replay without a corruption" $msg $errors_one $first MISS_ON_DATA_ONLY=false
run cex_dead_far_first "row flits discarded without being counted" $msg $dead COUNT_DOWN_LOSS=false
run cex_pipe_first_written "frees a flit that the receiver did not take" $pipe NAK_EVERY_SLOT=false NAK_ON_BAD=false IGNORE_STALE_NAK=false COUNT_REPLAYS=false "NAK_REPEAT=RT_ACK + 4"

# counterexamples to the current NAK rule
run cex_current_replays "replay without a corruption" $msg $errors $current MISS_MAX=3
run cex_pipe_current_replays "replay without a corruption" $pipe NAK_EVERY_SLOT=false IGNORE_STALE_NAK=false
run cex_pipe_stale_window "frees a flit that the receiver did not take" $pipe NAK_EVERY_SLOT=false

# one rule broken on purpose
run break_stale_nak "replay without a corruption" $msg $errors IGNORE_STALE_NAK=false
run break_nak_delivered "replay without a corruption" $msg $errors BREAK=7
run break_control_in_drop "replay without a corruption" $msg $errors BREAK=9
run break_reset_credits "more credits than the retry buffer has slots" $msg $restart BREAK=4
run break_reset_one_side "receiver never ahead of the sender" $msg $restart BREAK=8
run break_marker_switch "row flit taken on a link that carries no row" $msg $retire BREAK=6
run break_data_past_marker "row flit taken on a link that carries no row" $msg $retire BREAK=3
run break_busy_new_link "flit written into a full retry buffer" $msg $retire BREAK=5
run break_wait_credits "every flit can still be delivered" $msg $retire BREAK=10
run break_pipe_stale_nak "replay without a corruption" $pipe IGNORE_STALE_NAK=false
run break_pipe_ready "delivery without a fabric credit" $pipe BREAK=2
run break_pipe_late_check "good DATA frame judged bad" $pipe BREAK=5
run break_pipe_round_trip "frees a flit that the receiver did not take" $pipe FWD_MAX=3

# summary
echo
printf "%-26s %-12s %10s %6s  %s\n" run outcome states s detail
for line in "${summary[@]}"; do
  IFS='|' read -r name result states took <<< "$line"
  case $result in
    pass) outcome=pass detail="" ;;
    expected*) outcome=fails detail=${result#expected failure: } ;;
    *) outcome=FAIL detail=${result#FAIL: } ;;
  esac
  printf "%-26s %-12s %10s %6s  %s\n" "$name" "$outcome" "$states" "$took" "$detail"
done

if [ "$failed" != 0 ]; then
  echo "model runs FAILED"
  exit 1
fi
echo "model runs passed"
