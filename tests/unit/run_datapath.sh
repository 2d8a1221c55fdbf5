#!/bin/bash
# Unit tests of the rotator (at 4, 3 and 2 pair units) and the quantizer against
# tests/unit/datapath_reference.py. The vectors it generates go to build/datapath/vectors, or under BUILD_DIR when that is set.
set -e
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/datapath}
mkdir -p $out/vectors $out/sim

python3 tests/unit/datapath_reference.py $out/vectors ${SEED:-1}

for pairs in 4 3 2; do
  verilator --binary --timing -j 3 -Wno-fatal --top-module kv_rotator_tb -GROTATOR_PAIRS=$pairs \
    -Mdir $out/sim/rotator$pairs rtl/kv_pkg.sv rtl/kv_rotate_pair.sv rtl/kv_rotator.sv \
    tests/unit/kv_rotator_tb.sv > $out/sim/rotator$pairs.log 2>&1
  $out/sim/rotator$pairs/Vkv_rotator_tb +vectors=$out/vectors/rotator.hex +seed=${SEED:-1} | tee $out/sim/rotator$pairs.out
done

verilator --binary --timing -j 3 -Wno-fatal --top-module kv_quantizer_tb \
  -Mdir $out/sim/quantizer rtl/kv_pkg.sv rtl/kv_e4m3.sv rtl/kv_quantizer.sv \
  tests/unit/kv_quantizer_tb.sv > $out/sim/quantizer.log 2>&1
$out/sim/quantizer/Vkv_quantizer_tb +vectors=$out/vectors/quantizer.hex +seed=${SEED:-1} | tee $out/sim/quantizer.out

if grep -q " FAIL" $out/sim/rotator?.out $out/sim/quantizer.out; then
  echo "datapath unit tests FAIL"
  exit 1
fi
if [ "$(grep -c " PASS" $out/sim/rotator?.out $out/sim/quantizer.out | awk -F: '{s += $2} END {print s}')" != 4 ]; then
  echo "datapath unit tests FAIL: a testbench did not finish"
  exit 1
fi
echo "datapath unit tests PASS"
