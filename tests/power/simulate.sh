#!/bin/sh
# usage: simulate.sh OUT SLICE_ODB [TOP_ODB]
set -e
out=$1
slice_odb=$2
top_odb=$3
here=$(dirname "$0")
scan=$here/../scan
threads=${NUM_THREADS:-4}
mkdir -p "$out"
rm -f "$out"/*.saif "$out/windows.txt"

# netlists and cell models
ODB=$slice_odb NETLIST=$out/kv_slice.v openroad -exit -no_init -threads 2 "$scan/write_netlist.tcl" > "$out/netlist.log" 2>&1
sources="$out/kv_slice.v"
if [ -n "$top_odb" ]; then
  ODB=$top_odb NETLIST=$out/kv_write_scheduler.v openroad -exit -no_init -threads 2 "$scan/write_netlist.tcl" >> "$out/netlist.log" 2>&1
  sources="$sources rtl/kv_pkg.sv $out/kv_write_scheduler.v"
else
  sources="$sources $(python3 "$here/rtl_files.py" top-only)"
fi
PLATFORM_DIR=$PLATFORM_DIR MODELS=$out/cells.v yosys -q -l "$out/models.log" -c "$scan/cell_models.tcl"
# every clock gate of the netlists gets the ICGx1 model under its own name, since the tree stages
# make them stronger (ICGx4, LVT at the top) and the function is the same
netlists="$out/kv_slice.v"
if [ -n "$top_odb" ]; then
  netlists="$netlists $out/kv_write_scheduler.v"
fi
for icg in $(grep -ho '^ *ICG[A-Za-z0-9_]*' $netlists | sort -u); do
  [ "$icg" = ICGx1_ASAP7_75t_R ] && continue
  sed "s/^module ICGx1_ASAP7_75t_R /module $icg /" "$scan/ICGx1_ASAP7_75t_R.v"
done > "$out/clock_gates.v"
models="$out/cells.v $scan/ICGx1_ASAP7_75t_R.v $out/clock_gates.v $here/fakeram_256x64.v $here/fakeram7_256x32.v"

# one build serves every window, and kv_slice is compiled once for its eight instances
verilator --binary --timing --timescale 1ns/1ps --top-module kv_power_tb \
  --trace-saif --trace-underscore --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --build-jobs "$threads" -Mdir "$out/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$here/kv_power.vlt" $models $sources tb/kv_ref_pkg.sv tb/kv_write_scheduler_tb.sv "$here/kv_power_tb.sv" \
  > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; exit 1; }

# netlist flops keep only QN, so a start of ones is the all-zero state that the testbench
# expects before reset, and the RTL top needs zeros for the same reason
start=0
if [ -n "$top_odb" ]; then
  start=1
fi

# the whole workload run names the windows and must pass
run="$out/obj/Vkv_power_tb +test=workload +period_ns=1.176 +verilator+rand+reset+$start"
$run > "$out/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/workload.log" || { grep -m5 'ERROR\|BENCH' "$out/workload.log"; echo "the workload run failed on the netlist"; exit 1; }
grep '^FIGURE .*_ns ' "$out/workload.log" | awk '{print $2, $3}' > "$out/windows.txt"

# each window edge is a run that dumps from time zero to that edge
awk '{print $2}' "$out/windows.txt" | sort -un | \
  xargs -P "$threads" -I EDGE sh -c "$run +power_from_ns=0 +power_to_ns=EDGE +power_dump=$out/at_EDGE.saif > $out/at_EDGE.log 2>&1"
for edge in $(awk '{print $2}' "$out/windows.txt"); do
  grep -q "^POWER WINDOW 0 $edge" "$out/at_$edge.log" || { echo "no dump ending at $edge ns"; exit 1; }
done
cat "$out/windows.txt"
