#!/bin/bash
# ----------------------------------------------------------------------------
# latency.sh
# Receive-to-FIFO latency assertion under the testbench
# ----------------------------------------------------------------------------

# Usage: checks/latency.sh SOURCE_ROOT OUT_DIR, from the project's root.
# SOURCE_ROOT holds the rtl/ to build (the project or a patched copy).
# Exit 0 pass, 1 a failed run, 2 the check could not run.

set -u
source_root=$1
out=$2
threads=${THREADS:-4}
runs="workload datapath"
name=latency

error() { echo "FAIL $name: cannot run: $*"; exit 2; }

for tool in verilator python3 make timeout; do
  command -v $tool > /dev/null || error "$tool not found"
done
sram_models="RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
sram_models=$(for file in $sram_models; do echo $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$file; done)
for file in $sram_models; do [ -f "$file" ] || error "no SRAM model $file"; done
[ -f design.json ] || error "run from the project's root"

# Sources as the design description lists them
sources=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
root = sys.argv[1]
files = [root + "/" + f if f.startswith("rtl/") else f for f in design["files"]]
print(" ".join(files + design["bench"]["files"]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
' "$source_root") || error "design.json unreadable"
files=$(echo "$sources" | sed -n 1p)
bench_top=$(echo "$sources" | sed -n 2p)
period=$(echo "$sources" | sed -n 3p)
for file in $files; do [ -f "$file" ] || error "missing $file"; done
grep -q "write_latency *: *assert property" $source_root/rtl/carrier_sync.sv \
  || error "no write_latency assertion in $source_root/rtl/carrier_sync.sv"

# Build, as the sign-off bench is built
rm -rf $out && mkdir -p $out
timeout 1200 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module $bench_top -o bench \
  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
  -Imodel -Itb -I$source_root/rtl $sram_models checks/models/sg13g2_slgcp_1.v $files \
  > $out/verilate.log 2>&1 || error "verilation failed, see $out/verilate.log"
timeout 1200 make -s -C $out/obj -f Vbench.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > $out/make.log 2>&1 || error "compilation failed, see $out/make.log"

# The assertion must be in the model that runs.
grep -lq "write_latency" $out/obj/*.cpp 2> /dev/null || error "write_latency is not in the built model"

# Runs
failed=""
for run in $runs; do
  log=$out/run_$run.log
  timeout 300 $out/obj/bench +verilator+seed+1 +test=$run +period_ns=$period > $log 2>&1
  status=$?
  [ $status -eq 124 ] && error "run $run timed out"
  last=$(grep '^BENCH ' $log | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" $log; then
    failed="$failed $run($(grep -m1 -o 'Assertion failed in [^ ]*\|BENCH FAIL.*\|%Error.*' $log | head -1))"
  fi
done

if [ -n "$failed" ]; then
  echo "FAIL $name: runs failed:$failed"
  exit 1
fi
echo "PASS $name: runs $runs pass with the write_latency assertion compiled in (first outputs 16, second 17 cycles)"
