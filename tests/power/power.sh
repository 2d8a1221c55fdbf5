#!/bin/bash
# usage: power.sh SIM OUT SLICE_ODB [TOP_ODB]
set -e
sim=$1
out=$2
slice_odb=$3
top_odb=$4
here=$(dirname "$0")
threads=${NUM_THREADS:-4}
bench=kv_power_tb/bench/dut
mkdir -p "$out/activity"
rm -f "$out"/*/*.power.json "$out"/*/*.annotation "$out"/activity/*

slices=""
for s in 0 1 2 3 4 5 6 7; do
  slices="$slices $bench/u_slice$s"
done

# window activity on the pins of each level
for window in $WINDOWS; do
  start=$(awk -v name="${window}_start_ns" '$1 == name {print $2}' "$sim/windows.txt")
  end=$(awk -v name="${window}_end_ns" '$1 == name {print $2}' "$sim/windows.txt")
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "the workload run names no window $window"
    exit 1
  fi
  python3 "$here/saif_window.py" --start "$sim/at_$start.saif" --end "$sim/at_$end.saif" \
    --netlist "$sim/kv_slice.v" --module kv_slice --scopes $slices --prefix "$out/activity/$window"
  if [ -n "$top_odb" ]; then
    python3 "$here/saif_window.py" --start "$sim/at_$start.saif" --end "$sim/at_$end.saif" \
      --netlist "$sim/kv_write_scheduler.v" --module kv_write_scheduler --scopes $bench --prefix "$out/activity/$window"
  fi
done

# one session a window and level, so that no annotation outlives its window
rm -f "$out/sessions.txt.new"
for window in $WINDOWS; do
  activity=""
  for scope in $slices; do
    name=$window.${scope##*/}
    activity="$activity $name $out/activity/$name.saif $scope"
  done
  echo "kv_slice $window $slice_odb ${SLICE_SPEF:-} $activity" >> "$out/sessions.txt.new"
  if [ -n "$top_odb" ]; then
    echo "kv_write_scheduler $window $top_odb ${TOP_SPEF:-} $window.dut $out/activity/$window.dut.saif $bench" >> "$out/sessions.txt.new"
  fi
done
mv "$out/sessions.txt.new" "$out/sessions.txt"

run_session() {
  level=$1
  window=$2
  odb=$3
  shift 3
  spef=""
  case "$1" in
    *.spef*) spef=$1; shift ;;
  esac
  mkdir -p "$out/$level"
  if [ "$level" = kv_slice ]; then
    libs="$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib $PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib"
  else
    libs=""
  fi
  OUT=$out/$level ODB=$odb SDC=constraints/$level.func.sdc SPEF=$spef MACRO_LIBS="$libs" ACTIVITY="$*" NUM_THREADS=1 \
    openroad -exit -no_init -threads 1 "$here/power.tcl" > "$out/$level/$window.log" 2>&1
}

failed=0
running=0
while read -r line; do
  run_session $line &
  running=$((running + 1))
  if [ $running -ge "$threads" ]; then
    wait -n || failed=1
    running=$((running - 1))
  fi
done < "$out/sessions.txt"
while [ $running -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done
if [ $failed -ne 0 ]; then
  echo "a power session failed, see $out/*/*.log"
  exit 1
fi
