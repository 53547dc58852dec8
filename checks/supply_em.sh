#!/bin/bash
# ----------------------------------------------------------------------------
# supply_em.sh
# Supply electromigration check in an OpenROAD session
# ----------------------------------------------------------------------------

# Usage: checks/supply_em.sh DEF CURRENTS_DIR OUT_DIR, with TECH_LEF and
# LAYOUT_LEFS set, and EM_NAME and EM_POWERS as the check takes them. Exit 0
# pass, 1 over the limit, 2 the check could not run.

set -u
mkdir -p $3
EM_DEF=$1 EM_CURRENTS=$2 EM_OUT=$3 EM_LEF=$TECH_LEF EM_LEFS="$LAYOUT_LEFS" \
  timeout 3600 openroad -python -exit checks/supply_em.py > $3/supply_em.log 2>&1
status=$?
grep -vE "^(\[INFO|\[WARNING ORD-0039|OpenROAD|Features|This program|Components)" $3/supply_em.log
name=${EM_NAME:-supply_em}
if ! grep -qE "^(PASS|FAIL) $name:" $3/supply_em.log; then
  echo "FAIL $name: cannot run: no verdict (exit $status), see $3/supply_em.log"
  exit 2
fi
exit $status
