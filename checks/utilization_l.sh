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
line=$(grep -E "^(pass|FAIL) outline " $out/check_floorplan.log)
[ -n "$line" ] || error "no outline line in $out/check_floorplan.log (exit $status)"

# Only the outline section is read; a later section that stops is noted.
grep -q "^check-floorplan: " $out/check_floorplan.log \
  || echo "note: the floorplan check stopped after its outline section: $(grep -m1 '^Error' $out/check_floorplan.log)"

case "$line" in
  pass*) echo "PASS $name: $(echo "$line" | sed 's/^pass outline *//') ($def)" ;;
  *)     echo "FAIL $name: $(echo "$line" | sed 's/^FAIL outline *//') ($def)"; exit 1 ;;
esac
