#!/bin/sh
# usage: xcheck.sh OUT RTL_FILES...
set -e
out=$1
shift
here=$(dirname "$0")
models="$here/../scan/ICGx1_ASAP7_75t_R.v $here/fakeram_256x64.v $here/fakeram7_256x32.v"
mkdir -p "$out"
rm -f "$out/sim.log"

# Icarus cannot elaborate every construct of the RTL, so yosys writes it out as plain Verilog
# after proc, with no register given an initial value.
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $models; read_slang $* --top kv_write_scheduler --keep-hierarchy; \
  hierarchy -top kv_write_scheduler; chformal -remove; proc; bwmuxmap; demuxmap; opt_clean; \
  write_verilog -noattr $out/kv_write_scheduler.v"

package=$(for file in "$@"; do case $file in *kv_pkg.sv) echo "$file" ;; esac; done)
iverilog -g2012 -o "$out/xcheck.vvp" -s kv_xcheck_tb "$out/kv_write_scheduler.v" $package $models "$here/kv_xcheck_tb.sv"

vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || true
grep -v '\$finish called' "$out/sim.log"
grep -q '^XCHECK PASS' "$out/sim.log" && ! grep -q '^XCHECK FAIL' "$out/sim.log"
