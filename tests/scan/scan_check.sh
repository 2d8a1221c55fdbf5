#!/bin/sh
# usage: scan_check.sh LEVEL ODB OUT [SLICE_ODB]
set -e
level=$1
odb=$2
out=$3
slice_odb=$4
here=$(dirname "$0")
mkdir -p "$out"
rm -f "$out/response.hex" "$out/chains.json"

netlists="$out/$level.v"
ODB=$odb NETLIST=$out/$level.v openroad -exit -no_init -threads 3 "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1
if [ -n "$slice_odb" ]; then
  ODB=$slice_odb NETLIST=$out/kv_slice.v openroad -exit -no_init -threads 3 "$here/write_netlist.tcl" >> "$out/netlist.log" 2>&1
  netlists="$netlists $out/kv_slice.v"
  abstract="--abstract kv_slice"
fi
renamed=$(grep -c ' renamed ' "$out/netlist.log" || true)
if [ "$renamed" -gt 0 ]; then
  echo "note: $renamed nets renamed in the written netlist, listed in $out/netlist.log"
fi

PLATFORM_DIR=$PLATFORM_DIR MODELS=$out/cells.v yosys -q -l "$out/models.log" -c "$here/cell_models.tcl"
# every clock gate of the netlists gets the ICGx1 model under its own name, since the tree stage
# makes them stronger (ICGx4) and the function is the same
for icg in $(grep -ho '^ *ICG[A-Za-z0-9_]*' $netlists | sort -u); do
  [ "$icg" = ICGx1_ASAP7_75t_R ] && continue
  sed "s/^module ICGx1_ASAP7_75t_R /module $icg /" "$here/ICGx1_ASAP7_75t_R.v"
done > "$out/clock_gates.v"
models="$out/cells.v $here/ICGx1_ASAP7_75t_R.v $out/clock_gates.v $here/fakeram_256x64.v $here/fakeram7_256x32.v"

python3 "$here/scan_chains.py" prepare --out "$out" --top "$level" --netlist $netlists --models $models $abstract

# Verilator needed over 20 minutes for the top with eight slice netlists, so the slices are
# simulated as shift registers of their traced chains and checked on their own netlist first.
if [ -n "$slice_odb" ]; then
  netlists="$out/$level.v $out/kv_slice_scan.v"
fi

verilator --binary --timing --timescale 1ns/1ps --top-module scan_tb --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -j 3 --build-jobs 3 -Mdir "$out/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $models $netlists "$out/scan_tb.sv" > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; exit 1; }

(cd "$out" && ./obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+7 > sim.log 2>&1) || true

python3 "$here/scan_chains.py" compare --out "$out"
