#!/usr/bin/env bash
# Hand-off views of one revision of the block
# Usage: DB=<odb> GDS=<gds> FUNC_SDC=<sdc> SHIFT_SDC=<sdc> OUT=<folder> [THREADS=4] scripts/views.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${THREADS:-4}
TIMEOUT=${TIMEOUT:-3600}
export FLOW_HOME

fail() {
  echo "views: FAIL: $*" >&2
  exit 1
}

# Tools and inputs
for tool in openroad timeout cmp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for name in DB GDS FUNC_SDC SHIFT_SDC OUT; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
for file in "$DB" "$GDS" "$FUNC_SDC" "$SHIFT_SDC" "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"; do
  [[ -s $file ]] || fail "$file is missing"
done
[[ $THREADS =~ ^[1-9][0-9]*$ ]] || fail "THREADS must be a positive number, not '$THREADS'"
DB=$(realpath "$DB")
rm -rf "$OUT"
mkdir -p "$OUT/logs" || fail "cannot create $OUT"
OUT=$(realpath "$OUT")
start=$SECONDS

# GDS
cp "$GDS" "$OUT/ansd_top.gds" && cmp -s "$GDS" "$OUT/ansd_top.gds" || fail "cannot copy $GDS"

# Sessions
# Each openroad session runs on one thread with one corner loaded, and up to
# THREADS of them run at a time. A session passes only if it exits cleanly,
# prints its pass line and no error or timer warning.
declare -A commands=() pass_lines=()
failed=0

job() {
  local name=$1 pass=$2
  shift 2
  commands[$name]="$*"
  pass_lines[$name]=$pass
}

finish() {
  local name=$1 status=$2 log=$OUT/logs/$1.log
  if ((status == 124)); then
    echo "views: $name timed out after $TIMEOUT s, see $log" >&2
  elif ((status != 0)); then
    grep -h '^views: ' "$log" >&2
    echo "views: $name: openroad exited with $status, see $log" >&2
  elif ! grep -q "^views: ${pass_lines[$name]}" "$log"; then
    echo "views: $name printed no pass line, see $log" >&2
    status=1
  elif grep -n -E '^\[ERROR|\[WARNING STA-' "$log" >&2; then
    echo "views: $name: errors or timer warnings in $log" >&2
    status=1
  else
    grep -h '^views: ' "$log"
    echo "views: $name done"
  fi
  ((status == 0)) || failed=1
}

run_jobs() {
  local -A running=()
  local name pid status
  for name in "$@"; do
    while ((${#running[@]} >= THREADS)); do
      wait -n -p pid "${!running[@]}"
      status=$?
      finish "${running[$pid]}" $status
      unset "running[$pid]"
    done
    env ${commands[$name]} timeout "$TIMEOUT" openroad -no_init -threads 1 -exit \
      "scripts/views_$(cut -d_ -f1 <<<"$name").tcl" >"$OUT/logs/$name.log" 2>&1 &
    running[$!]=$name
  done
  while ((${#running[@]})); do
    wait -n -p pid "${!running[@]}"
    status=$?
    finish "${running[$pid]}" $status
    unset "running[$pid]"
  done
}

# Netlist, abstract and the three corners, then the constraints, which pick
# their reference registers on the typical corner's parasitics
job layout "abstract of" DB="$DB" OUT="$OUT"
for corner in SS TT FF; do
  job corner_$corner "corner $corner model" CORNER=$corner DB="$DB" OUT="$OUT"
done
run_jobs layout corner_SS corner_TT corner_FF
((failed)) && fail "see the messages above"

job sdc_func "constraints of mode func" MODE=func SDC="$(realpath "$FUNC_SDC")" SPEF="$OUT/ansd_top.TT.spef" \
  CORNER=TT DB="$DB" OUT="$OUT"
job sdc_shift "constraints of mode shift" MODE=shift SDC="$(realpath "$SHIFT_SDC")" SPEF="$OUT/ansd_top.TT.spef" \
  CORNER=TT DB="$DB" OUT="$OUT"
run_jobs sdc_func sdc_shift
((failed)) && fail "see the messages above"

# Views read back into the tools
job readback "read back the constraints" CORNER=TT DB="$DB" OUT="$OUT"
run_jobs readback
((failed)) && fail "see the messages above"

# Parasitics by corner
# One set of extraction rules gives the same wires at every corner, so the
# three files may differ only in their date line.
for corner in TT FF; do
  cmp -s <(grep -v '^\*DATE' "$OUT/ansd_top.SS.spef") <(grep -v '^\*DATE' "$OUT/ansd_top.$corner.spef") ||
    echo "views: ansd_top.$corner.spef differs from SS in more than its date"
done

# Contents
expected=(ansd_top.gds ansd_top.lef ansd_top.v ansd_top.pins ansd_top.func.sdc ansd_top.shift.sdc)
for corner in SS TT FF; do
  expected+=(ansd_top.$corner.lib ansd_top.$corner.spef)
done
for file in "${expected[@]}"; do
  [[ -s $OUT/$file ]] || fail "$OUT/$file is missing"
done
cat "$OUT"/check/figures.*.txt
echo "views: $OUT written in $((SECONDS - start)) s"
