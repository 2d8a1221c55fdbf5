#!/bin/bash
# usage: flat_timing.sh OUT
out=$1
here=$(dirname "$0")
sessions=${SESSIONS:-func.slow func.fast shift.slow shift.fast}
jobs=${JOBS:-2}
mkdir -p "$out"
rm -f "$out"/*.figures "$out"/*.log "$out"/*.rpt "$out"/*.boundary.txt

# one corner a session, because several corners in one session mix clock latencies
run_session() {
  mode=${1%.*}
  corner=${1#*.}
  case $mode in
    func) sdc=$FUNC_SDC ;;
    shift) sdc=$SHIFT_SDC ;;
  esac
  OUT=$out MODE=$mode CORNER=$corner SDC=$sdc NUM_THREADS=1 \
    sta -no_init -no_splash -exit "$here/flat_timing.tcl" > "$out/$1.log" 2>&1
}

running=0
for session in $sessions; do
  run_session "$session" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# worst paths across the slice boundary
for session in $sessions; do
  if [ -f "$out/$session.boundary.txt" ]; then
    cat "$out/$session.boundary.txt"
  fi
done

# figures and verdict
figure() {
  value=$(awk -v key="$2" '$1 == key {print $2}' "$out/$1.figures" 2>/dev/null)
  echo "${value:--}"
}
failed=0
format='%-6s %-6s %10s %12s %9s %12s %15s %14s %14s %13s  %s\n'
printf "$format" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "boundary setup" "boundary hold" \
  "annotated (%)" unconstrained result
for session in $sessions; do
  if grep -q "^FLAT TIMING PASS" "$out/$session.log"; then
    result=pass
  elif grep -q "^FLAT TIMING FAIL" "$out/$session.log"; then
    result=FAIL
    failed=1
  else
    result="FAIL, stopped"
    failed=1
  fi
  printf "$format" "${session%.*}" "${session#*.}" "$(figure $session setup_wns_ps)" "$(figure $session setup_tns_ps)" \
    "$(figure $session hold_wns_ps)" "$(figure $session hold_tns_ps)" "$(figure $session setup_boundary_ps)" \
    "$(figure $session hold_boundary_ps)" "$(figure $session annotated_pct)" "$(figure $session unconstrained)" "$result"
done
echo "times in ps; setup is judged at the slow corner, hold at both"
echo
for session in $sessions; do
  grep '^FAIL' "$out/$session.log"
  if ! grep -q "^FLAT TIMING" "$out/$session.log"; then
    tail -5 "$out/$session.log" | cut -c1-200
    echo "FAIL $session: the session stopped, see $out/$session.log"
  fi
done
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
