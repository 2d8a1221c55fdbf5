#!/bin/bash
# usage: flat_power.sh OUT ACTIVITY
out=$1
activity=$2
here=$(dirname "$0")
jobs=${JOBS:-2}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.log "$out"/*.rpt "$out"/*.figures

# one session a window, so that no activity outlives its window
run_session() {
  saifs="$activity/$1.dut.saif"
  for s in 0 1 2 3 4 5 6 7; do
    saifs="$saifs $activity/$1.u_slice$s.saif"
  done
  OUT=$out WINDOW=$1 ACTIVITY=$saifs SCOPE=kv_power_tb/bench/dut NUM_THREADS=1 \
    sta -no_init -no_splash -exit "$here/flat_power.tcl" > "$out/$1.log" 2>&1
}

running=0
for window in $WINDOWS; do
  run_session "$window" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

status=0
for window in $WINDOWS; do
  grep '^FAIL' "$out/$window.log"
  if ! grep -q "^FLAT POWER PASS" "$out/$window.log"; then
    status=1
  fi
  if ! grep -q "^FLAT POWER" "$out/$window.log"; then
    tail -5 "$out/$window.log" | cut -c1-200
    echo "FAIL $window: the session stopped, see $out/$window.log"
  fi
done
python3 "$here/power_check.py" "$out" --flat "$activity" --windows $WINDOWS || status=1
exit $status
