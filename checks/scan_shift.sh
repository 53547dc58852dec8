#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation through every chain of the final netlist
# ----------------------------------------------------------------------------

# Usage: checks/scan_shift.sh NETLIST OUT_DIR, from the project's root.
# SIMULATE is the four-state simulator's command.
# Exit 0 pass, 1 a chain that does not shift, 2 the check could not run.

set -u
netlist=$1
out=$2
name=scan_shift
tail_cycles=256

error() { echo "FAIL $name: cannot run: $*"; exit 2; }

[ -n "${SIMULATE:-}" ] || error "SIMULATE is not set"
command -v ${SIMULATE%% *} > /dev/null || error "${SIMULATE%% *} not found"
[ -f "$netlist" ] || error "no netlist at $netlist"
rm -rf $out && mkdir -p $out

# Chains as the netlist connects them
timeout 300 python3 checks/scan_chains.py $netlist > $out/chains.txt 2> $out/chains.log
status=$?
if [ $status -eq 1 ]; then
  echo "FAIL $name: $(tail -1 $out/chains.txt)"
  exit 1
fi
[ $status -eq 0 ] || error "the chain trace failed: $(tail -1 $out/chains.txt) $(tail -1 $out/chains.log)"
[ $(grep -c "^chain " $out/chains.txt) -eq 8 ] || error "the trace found no eight chains"
plusargs=$(awk '/^chain / { printf "+length%d=%d +inversions%d=%d ", $2, $4, $2, $6 }' $out/chains.txt)
outside=$(awk '/^flops / { print $4 }' $out/chains.txt)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cat > $out/files.f <<END
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$netlist
checks/scan_shift_tb.sv
END
for file in $(cat $out/files.f); do [ -f "$file" ] || error "missing $file"; done

# Shift
timeout 1800 $SIMULATE -DFUNCTIONAL -f $out/files.f --top scan_shift_tb $plusargs > $out/shift.log 2>&1
status=$?
[ $status -eq 124 ] && error "the simulation timed out"
grep -q "^SCAN done" $out/shift.log || error "the simulation ended without its summary (exit $status), see $out/shift.log"
[ $(grep -c "^SCAN chain " $out/shift.log) -eq 8 ] || error "the simulation reported no eight chains"

failed=$(awk -v tail=$tail_cycles '/^SCAN chain / && ($9 != 0 || $11 != 0 || $7 != tail) {
  printf " chain %d (length %d: %d wrong, %d unknown of %d, first at cycle %d)", $3, $5, $9, $11, $7, $13 }' $out/shift.log)
lengths=$(awk '/^chain / { printf "%s%d", sep, $4; sep = " " }' $out/chains.txt)
if [ -n "$failed" ] || [ "$outside" != 0 ] || [ $status -ne 0 ]; then
  [ "$outside" != 0 ] && failed="$failed; $outside scan flops in no chain"
  echo "FAIL $name:$failed"
  exit 1
fi
echo "PASS $name: $tail_cycles bits through each of 8 chains of $lengths flops, out after exactly each length ($netlist)"
