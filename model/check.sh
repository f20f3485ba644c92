#!/bin/sh
# Build and run one Murphi model with rumur
set -u

mode=$1
input=$2
build=$3
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
cc=${CC:-cc}

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt-get install -y rumur)"; exit 1; }
mkdir -p "$build" || exit 1

case $mode in
  pass)
    name=$(basename "$input" .m)
    model=$input
    ;;
  fail)
    name=$(basename "$input" .patch)
    target=$(sed -n 's/^Model: //p' "$input")
    expect=$(sed -n 's/^Expect: //p' "$input")
    if [ -z "$target" ] || [ -z "$expect" ]; then
      echo "FAIL $name: no Model or Expect line"
      exit 1
    fi
    model=$build/$name.m
    patch -s -o "$model" "$(dirname "$0")/$target.m" "$input" || { echo "FAIL $name: patch does not apply"; exit 1; }
    ;;
  *)
    echo "usage: check.sh pass|fail INPUT BUILD"
    exit 1
    ;;
esac

log=$build/$name.log
rumur --threads "$threads" --deadlock-detection off --pack-state off --output "$build/$name.c" "$model" >"$log" 2>&1 \
  || { echo "FAIL $name: rumur"; tail -5 "$log"; exit 1; }
"$cc" -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1 \
  || { echo "FAIL $name: cc"; tail -5 "$log"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

# A time-out is never taken as the expected failure.
if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

if [ "$mode" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL $name: ${states:-?} states, $seconds s"
    grep -A3 "error trace for the error" "$log" | sed -n 3p
    grep "not hit\|violated" "$log"
    exit 1
  fi
  echo "PASS $name: $states states, $seconds s"
else
  if [ $status -eq 0 ]; then
    echo "FAIL $name: broken model checks clean ($states states)"
    exit 1
  fi
  if ! grep -qF "$expect" "$log"; then
    echo "FAIL $name: failed for another reason"
    grep -A3 "error trace for the error" "$log" | sed -n 3p
    exit 1
  fi
  echo "PASS $name: fails as expected ($expect), $states states, $seconds s"
fi
