#!/bin/sh
# Build the abstract queue model and check each case's result
set -u

build=$1
cases=${2:-}
limit=${QUEUE_TIMEOUT:-1800}

mkdir -p "$build" || exit 1
g++ -std=c++17 -O2 -o "$build/queue_bound" "$(dirname "$0")/queue_bound.cpp" >"$build/build.log" 2>&1 \
  || { echo "FAIL queue_bound: g++"; tail -5 "$build/build.log"; exit 1; }

# name | options | expected result line
list=$build/cases.txt
if [ -n "$cases" ]; then
  cp "$cases" "$list" || { echo "FAIL no case file $cases"; exit 1; }
else
  cat >"$list" <<'EOF'
hold              | --hold --starts-may-wait                   | states 35686237, longest hold 15, full-queue starts 228592
route             | --ids --stop-at-full                       | full-queue start at cycle 25 after 91932350 states
own_ack           | --ids --own-ack-age 6                      | states 94913726, full-queue starts 0
crossing_earliest | --ids --crossing-exact                     | states 78444442, full-queue starts 0
crossing          | --ids --crossing-delay 11 --crossing-exact | states 86714558, full-queue starts 0
EOF
fi

format='^(states [0-9]+(, longest hold [0-9]+)?, full-queue starts [0-9]+|full-queue start at cycle [0-9]+ after [0-9]+ states)$'
failed=0
checked=0
while IFS= read -r line; do
  case $line in
    ''|'#'*) continue ;;
  esac

  name=$(printf '%s\n' "$line" | awk -F'|' 'NF == 3 { gsub(/^ +| +$/, "", $1); print $1 }')
  options=$(printf '%s\n' "$line" | awk -F'|' 'NF == 3 { gsub(/^ +| +$/, "", $2); print $2 }')
  expect=$(printf '%s\n' "$line" | awk -F'|' 'NF == 3 { gsub(/^ +| +$/, "", $3); print $3 }')
  if [ -z "$name" ] || [ -z "$expect" ]; then
    echo "FAIL unparsed case line: $line"
    failed=1
    continue
  fi
  checked=$((checked + 1))

  log=$build/$name.log
  start=$(date +%s)
  # options are split into words on purpose
  timeout "$limit" "$build/queue_bound" $options >"$log" 2>"$build/$name.err"
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
    continue
  fi
  if [ $status -ne 0 ]; then
    echo "FAIL $name: exit status $status"
    tail -3 "$build/$name.err"
    failed=1
    continue
  fi

  results=$(grep -c '^result: ' "$log")
  result=$(sed -n 's/^result: //p' "$log")
  if [ "$results" -ne 1 ] || ! printf '%s\n' "$result" | grep -Eq "$format"; then
    echo "FAIL $name: unparsed result in $log"
    failed=1
  elif [ "$result" != "$expect" ]; then
    echo "FAIL $name: $result, expected $expect ($seconds s)"
    failed=1
  else
    echo "PASS $name: $result ($seconds s)"
  fi
done <"$list"

if [ $checked -eq 0 ]; then
  echo "FAIL no cases in $list"
  exit 1
fi
exit $failed
