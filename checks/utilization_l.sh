#!/bin/bash
# ----------------------------------------------------------------------------
# utilization_l.sh
# Utilization of the L-shaped core from the floorplan check
# ----------------------------------------------------------------------------

# Usage: checks/utilization_l.sh DEF OUT_DIR, from the project's root. The
# figure and its band are those of scripts/check_floorplan.tcl.
# Exit 0 pass, 1 out of its band, 2 the check could not run.

set -u
def=$1
out=$2
name=utilization_l

error() { echo "FAIL $name: cannot run: $*"; exit 2; }

command -v openroad > /dev/null || error "openroad not found"
[ -f "$def" ] || error "no DEF at $def"
[ -f scripts/check_floorplan.tcl ] || error "no scripts/check_floorplan.tcl"
mkdir -p $out

DEF=$def timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl > $out/check_floorplan.log 2>&1
status=$?
[ $status -eq 124 ] && error "the floorplan check timed out"
grep -q "^check-floorplan: " $out/check_floorplan.log \
  || error "the floorplan check did not finish (exit $status), see $out/check_floorplan.log"
line=$(grep -E "^(pass|FAIL) outline " $out/check_floorplan.log)
[ -n "$line" ] || error "no outline line in $out/check_floorplan.log"

case "$line" in
  pass*) echo "PASS $name: $(echo "$line" | sed 's/^pass outline *//') ($def)" ;;
  *)     echo "FAIL $name: $(echo "$line" | sed 's/^FAIL outline *//') ($def)"; exit 1 ;;
esac
