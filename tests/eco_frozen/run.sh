#!/bin/sh
# check_eco_frozen.tcl on a good ECO database and on bad copies of it
# Usage: BASE=<base odb> ECO=<good eco odb> tests/eco_frozen/run.sh
set -eu

for database in "$BASE" "$ECO"; do
  if [ ! -r "$database" ]; then
    echo "FAIL  $database is not readable"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Good pair
if BASE=$BASE ECO=$ECO openroad -no_init -exit scripts/check_eco_frozen.tcl >"$work/good.log" 2>&1; then
  echo "pass  good pair accepted"
else
  cat "$work/good.log"
  echo "FAIL  good pair rejected"
  failures=$((failures + 1))
fi

# Bad copies
# Only a FAIL line on the faulty item counts. A crash or a missing file also
# exits non-zero but proves nothing.
bad_copy() {
  fault=$1
  item=$2
  if ! FAULT=$fault IN=$ECO OUT="$work/$fault.odb" openroad -no_init -exit tests/eco_frozen/build.tcl \
    >"$work/$fault.build.log" 2>&1; then
    cat "$work/$fault.build.log"
    echo "FAIL  $fault not built"
    failures=$((failures + 1))
    return
  fi
  status=0
  BASE=$BASE ECO="$work/$fault.odb" openroad -no_init -exit scripts/check_eco_frozen.tcl \
    >"$work/$fault.log" 2>&1 || status=$?
  line=$(grep -m 1 "^FAIL  $item: " "$work/$fault.log" || true)
  if [ "$status" -eq 1 ] && [ -n "$line" ]; then
    echo "pass  $fault caught: ${line#FAIL  }"
  else
    cat "$work/$fault.log"
    echo "FAIL  $fault not caught on $item (exit $status)"
    failures=$((failures + 1))
  fi
}

bad_copy macro_site macros
bad_copy macro_orient macros
bad_copy vdd_removed supply
bad_copy vdd_shifted supply
bad_copy swap "stream pins"
bad_copy east "stream pins"
bad_copy other_pin "other pins"

if [ "$failures" -ne 0 ]; then
  echo "FAIL  $failures of 8 cases"
  exit 1
fi
