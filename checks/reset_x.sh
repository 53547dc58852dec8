#!/bin/bash
# ----------------------------------------------------------------------------
# reset_x.sh
# Four-state reset simulation of the RTL and the final netlist
# ----------------------------------------------------------------------------

# Usage: checks/reset_x.sh SOURCE_ROOT NETLIST OUT_DIR, from the project's
# root. SOURCE_ROOT holds the rtl/ to simulate; NETLIST is the final netlist,
# or "none" to leave it out. SIMULATE is the four-state simulator's command.
# Exit 0 pass, 1 an unknown output, 2 the check could not run.

set -u
source_root=$1
netlist=$2
out=$3
name=reset_x

error() { echo "FAIL $name: cannot run: $*"; exit 2; }

[ -n "${SIMULATE:-}" ] || error "SIMULATE is not set"
command -v ${SIMULATE%% *} > /dev/null || error "${SIMULATE%% *} not found"
[ -f design.json ] || error "run from the project's root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$(python3 -c '
import json, sys
print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))
' "$source_root") || error "design.json unreadable"

rm -rf $out && mkdir -p $out
echo "$rtl"$'\n'"$models"$'\n'checks/reset_x_tb.sv > $out/rtl.f
views="rtl"
if [ "$netlist" != none ]; then
  echo "$models"$'\n'"$netlist"$'\n'checks/reset_x_tb.sv > $out/netlist.f
  views="rtl netlist"
fi

# Runs
failed=""
summary=""
for view in $views; do
  for file in $(cat $out/$view.f); do [ -f "$file" ] || error "missing $file"; done
  log=$out/$view.log
  timeout 1200 $SIMULATE -DFUNCTIONAL -f $out/$view.f --top reset_x_tb > $log 2>&1
  status=$?
  [ $status -eq 124 ] && error "$view simulation timed out"
  result=$(grep "^RESET_X cycles" $log)
  [ -n "$result" ] || error "$view simulation ended without its summary (exit $status), see $log"
  read -r _ _ cycles _ unknown _ ready _ accepted _ sent <<< "$result"
  if [ "$ready" -le 0 ] || [ "$accepted" -eq 0 ] || [ "$sent" -eq 0 ]; then
    error "$view never ran traffic (ready at $ready, $accepted in, $sent out)"
  fi
  summary="$summary $view: $cycles cycles, ready at $ready, $accepted in, $sent out;"
  if [ "$unknown" -ne 0 ] || [ $status -ne 0 ]; then
    failed="$failed $view:$(grep '^unknown ' $log | awk '{printf " %s (%s cycles from %s ns)", $2, $4, $8}')"
  fi
done

if [ -n "$failed" ]; then
  echo "FAIL $name: unknown after reset in$failed"
  exit 1
fi
echo "PASS $name: no control output unknown after reset;$summary"
