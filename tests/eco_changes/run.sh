#!/bin/sh
# eco_changes.tcl on a bad copy of BASE, which it must reject
# Usage: BASE=<odb> tests/eco_changes/run.sh
set -eu

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

IN=$BASE OUT=$work/bad.odb openroad -no_init -exit tests/eco_changes/build.tcl >"$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "FAIL  the bad database was not built"
  exit 1
}

# Only the share line counts as the expected failure. A crash or a missing
# file also exits non-zero but proves nothing.
status=0
BASE=$BASE ECO=$work/bad.odb openroad -no_init -exit scripts/eco_changes.tcl >"$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 0 ] && grep -Eq '^FAIL  [0-9]+ of [0-9]+ standard cells changed' "$work/check.log"; then
  echo "pass  eco_changes.tcl rejects the bad database"
else
  echo "FAIL  eco_changes.tcl did not reject the bad database (exit $status)"
  exit 1
fi
