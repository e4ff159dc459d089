#!/usr/bin/env bash
# Protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

faults=0
models=()
for arg in "$@"; do
  case "$arg" in
    --fault) faults=1 ;;
    -h|--help) echo "usage: run.sh [--fault] [model ...]"; exit 0 ;;
    *) models+=("$arg") ;;
  esac
done
if [ ${#models[@]} -eq 0 ]; then
  models=(merge_messages merge_link_cycle trace_fifo_cycle)
fi

# planted faults: model, fault number, expected violation
planted=(
  "merge_messages 1 equal stamps out of tie order"
  "merge_messages 2 record earlier than the horizon of its input"
  "merge_messages 3 record earlier than the horizon of its input"
  "merge_messages 4 record earlier than the horizon of its input"
  "merge_messages 5 record in flight when the count clears"
  "merge_messages 6 record on an input shown idle"
  "merge_messages 7 record earlier than the horizon of its input"
  "merge_messages 8 record earlier than the horizon of its input"
  "merge_messages 9 eligible head held back again"
  "merge_messages 10 record earlier than the horizon of its input"
  "merge_messages 11 stream stuck with records waiting"
  "merge_messages 12 record earlier than the horizon of its input"
  "merge_messages 13 record earlier than the horizon of its input"
  "merge_link_cycle 1 stream below one record per cycle"
  "merge_link_cycle 2 record into a full skid buffer"
  "merge_link_cycle 3 record earlier than the horizon of its input"
  "merge_link_cycle 4 record older than the bound of the node's idle flag"
  "merge_link_cycle 5 valid and idle never together at a sender"
  "merge_link_cycle 6 record earlier than the horizon of its input"
  "merge_link_cycle 7 eligible head held back again"
  "merge_link_cycle 8 record earlier than the horizon of its input"
  "merge_link_cycle 9 record earlier than the horizon of its input"
  "merge_link_cycle 12 record earlier than the horizon of its input"
  "merge_link_cycle 13 record earlier than the horizon of its input"
  "merge_link_cycle 14 due head held at the second node"
  "merge_link_cycle 15 equal stamps out of tie order"
  "merge_link_cycle 16 due head held at the second node"
  "trace_fifo_cycle 1 loss records with no record between them"
  "trace_fifo_cycle 2 record lost, repeated or out of order"
  "trace_fifo_cycle 3 output queue overflow"
  "trace_fifo_cycle 4 loss record not stamped with the first dropped record"
  "trace_fifo_cycle 5 write over an entry not yet read"
)

# install the checker on first use
if ! command -v rumur > /dev/null 2>&1; then
  echo "rumur: not found, installing the Debian package"
  if ! apt-get update || ! apt-get install -y rumur; then
    echo "FAIL: rumur could not be installed"
    exit 1
  fi
fi
if ! command -v cc > /dev/null 2>&1; then
  echo "FAIL: no C compiler (cc)"
  exit 1
fi
mkdir -p "$work"

# run faults on one thread, so that the search always stops at the same violation
[ "$faults" -ne 0 ] && threads=1
echo "rumur: $(rumur --version 2>&1 | head -n 1), $threads threads, limit $limit s"

# Build and run one model with a fault setting. Sets result, states, seconds
# and violation.
check() {
  local model=$1
  local fault=$2
  local name="$model"
  [ "$fault" -ne 0 ] && name="${model}_fault$fault"
  local source="$here/$model.m"
  local copy="$work/$name.m"
  local log="$work/$name.log"
  result=FAIL
  states=-
  seconds=-
  violation=""

  if [ ! -f "$source" ]; then
    violation="model file $source missing"
    return
  fi
  if ! grep -q '^  FAULT: 0;$' "$source"; then
    violation="model has no 'FAULT: 0;' constant"
    return
  fi
  sed "s/^  FAULT: 0;$/  FAULT: $fault;/" "$source" > "$copy"

  echo "$name: generating C"
  if ! rumur --threads "$threads" --pack-state off --set-capacity 536870912 \
       --colour off --quiet --output "$work/$name.c" "$copy" > "$work/$name.gen" 2>&1; then
    cat "$work/$name.gen"
    violation="rumur could not translate the model"
    return
  fi

  echo "$name: compiling"
  if ! cc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
       > "$work/$name.cc" 2>&1; then
    cat "$work/$name.cc"
    violation="the generated verifier did not compile"
    return
  fi

  echo "$name: checking"
  local start
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$log" 2>&1 &
  local pid=$!
  local tick=0
  while kill -0 "$pid" 2> /dev/null; do
    sleep 1
    tick=$(( tick + 1 ))
    if [ $(( tick % 15 )) -eq 0 ] && kill -0 "$pid" 2> /dev/null; then
      local progress
      progress=$(grep -o '[0-9]* states explored in [0-9]*s' "$log" | tail -n 1)
      echo "$name: $tick s, ${progress:-starting}"
    fi
  done
  wait "$pid"
  local status=$?
  seconds=$(( $(date +%s) - start ))

  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
  states=$(echo "$summary" | awk '{print $1}')
  [ -z "$states" ] && states=-
  violation=$(grep -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  if [ -z "$violation" ]; then
    violation=$(grep -E 'not hit|^[[:space:]]*(invariant|assertion)' "$log" | head -n 3 \
                | sed 's/^[[:space:]]*//' | paste -sd ';' -)
  fi

  if [ "$status" -eq 124 ]; then
    result=TIMEOUT
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ "$states" != - ]; then
    result=PASS
  elif [ "$status" -eq 1 ] && grep -qE '[0-9]+ error\(s\) found' "$log"; then
    result=VIOLATION
  else
    result=UNDECIDED
    [ -z "$violation" ] && violation="verifier exit status $status, see $log"
  fi
}

failed=0
summary_lines=()

if [ "$faults" -eq 0 ]; then
  for model in "${models[@]}"; do
    check "$model" 0
    line=$(printf '%-18s %-9s %12s states %5s s' "$model" "$result" "$states" "$seconds")
    [ "$result" != PASS ] && line="$line  ${violation}"
    echo "$line"
    summary_lines+=("$line")
    [ "$result" != PASS ] && failed=1
  done
else
  for entry in "${planted[@]}"; do
    read -r model fault expected <<< "$entry"
    case " ${models[*]} " in *" $model "*) ;; *) continue ;; esac
    check "$model" "$fault"
    if [ "$result" = VIOLATION ] && [[ "$violation" == *"$expected"* ]]; then
      verdict=CAUGHT
    else
      verdict=MISSED
      failed=1
    fi
    line=$(printf '%-18s fault %-2d %-7s %10s states  %s' "$model" "$fault" "$verdict" "$states" "${violation:-$result}")
    echo "$line"
    summary_lines+=("$line")
  done
fi

echo
echo "summary"
for line in "${summary_lines[@]}"; do
  echo "  $line"
done
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
exit 0
