#!/usr/bin/env bash
# Clock tree insertion delay, skew and macro clock lead at SS, TT and FF
# Usage: [DB=<odb>] [OUT=<folder>] [REFERENCE=<summary.txt>] scripts/check_clock.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
DB=$(realpath -ms -- "${DB:-$root/build/flow/17_final.odb}")
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${OUT:-build/check_clock}
TIMEOUT=${TIMEOUT:-1800}
export FLOW_HOME DB

fail() {
  echo "check_clock: FAIL: $*" >&2
  exit 1
}

# Tools and inputs
for tool in openroad timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ -f $DB ]] || fail "$DB is missing"
[[ -d $FLOW_HOME/platforms/asap7 ]] || fail "no ASAP7 platform under $FLOW_HOME"
mkdir -p "$OUT" || fail "cannot create $OUT"

number='-?[0-9]+\.[0-9]'
clock_line="^clock (clk|axil_clk) corner (SS|TT|FF) registers ([0-9]+) insertion_min ($number) mean ($number) max ($number) skew ($number)$"
macro_line="^macro ([^ ]+) corner (SS|TT|FF) net [^ ]+ arrival ($number) lead ($number)$"

# One session per corner
# A corner passes only if openroad exits cleanly, prints both clocks' figures
# and all 13 macro leads, and ends with its pass line.
rows=()
failed=0
for corner in SS TT FF; do
  log=$OUT/$corner.log
  start=$SECONDS
  CORNER=$corner timeout $TIMEOUT openroad -no_init -threads 4 -exit scripts/check_clock.tcl >"$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  grep -E '^(parasitics|tree|clock|macro|FAIL|no propagated|check_clock:) ' "$log"

  declare -A figures=()
  macros=0
  lead_low=
  lead_high=
  problems=()
  while read -r line; do
    if [[ $line =~ $clock_line ]]; then
      [[ ${BASH_REMATCH[2]} == "$corner" ]] || problems+=("figures for corner ${BASH_REMATCH[2]}")
      figures[${BASH_REMATCH[1]}]="${BASH_REMATCH[3]} ${BASH_REMATCH[4]} ${BASH_REMATCH[5]} ${BASH_REMATCH[6]} ${BASH_REMATCH[7]}"
    elif [[ $line =~ $macro_line ]]; then
      lead=${BASH_REMATCH[4]}
      macros=$((macros + 1))
      if [[ -z $lead_low ]] || awk "BEGIN { exit !($lead < $lead_low) }"; then lead_low=$lead; fi
      if [[ -z $lead_high ]] || awk "BEGIN { exit !($lead > $lead_high) }"; then lead_high=$lead; fi
    elif [[ $line =~ ^(clock|macro)\  ]]; then
      problems+=("unparsed line: $line")
    fi
  done <"$log"

  if ((status == 124)); then
    problems+=("timed out after $TIMEOUT s")
  elif ((status != 0)); then
    problems+=("openroad exited with $status")
  fi
  [[ -n ${figures[clk]:-} ]] || problems+=("no clk figures")
  [[ -n ${figures[axil_clk]:-} ]] || problems+=("no axil_clk figures")
  ((macros == 13)) || problems+=("$macros macro leads instead of 13")
  grep -qx "check_clock: corner $corner pass" "$log" || problems+=("no pass line")

  if ((${#problems[@]})); then
    failed=1
    result=FAIL
    for problem in "${problems[@]}"; do
      echo "check_clock: $corner: $problem, see $log" >&2
    done
  else
    result=pass
  fi
  read -r clk_registers clk_min clk_mean clk_max clk_skew <<<"${figures[clk]:-- - - - -}"
  read -r axil_registers axil_min axil_mean axil_max axil_skew <<<"${figures[axil_clk]:-- - - - -}"
  rows+=("$corner $result $seconds $clk_registers $clk_min $clk_mean $clk_max $clk_skew $axil_registers $axil_min $axil_mean $axil_max $axil_skew ${lead_low:--} ${lead_high:--}")
  unset figures
done

# Summary, in ps
echo
echo "clock tree of $DB, arrivals in ps"
format="%-6s %-6s %7s %8s %7s %7s %7s %7s %9s %8s %7s %7s %7s %8s %8s\n"
printf "$format" corner result seconds clk_regs clk_min mean max skew axil_regs axil_min mean max skew lead_min lead_max
for row in "${rows[@]}"; do
  printf "$format" $row
done

# Skew target
# The specification's clocking section sets the register skew of clk at SS
# to at most 80 ps.
skew_limit=${SKEW_LIMIT:-80}
for row in "${rows[@]}"; do
  read -r corner result seconds clk_registers clk_min clk_mean clk_max clk_skew rest <<<"$row"
  [[ $corner == SS ]] || continue
  if [[ ! $clk_skew =~ ^$number$ ]]; then
    echo "check_clock: no clk skew at SS to hold to $skew_limit ps" >&2
    failed=1
  elif awk -v skew="$clk_skew" -v limit="$skew_limit" 'BEGIN { exit !(skew > limit) }'; then
    echo "check_clock: clk register skew at SS is $clk_skew ps, over $skew_limit ps" >&2
    failed=1
  fi
done

# Figures of this run, and the comparison with a reference run
# REFERENCE names the summary of another database, such as the base of an
# ECO whose tree is frozen. Each insertion and skew figure of both clocks
# must then lie within TOLERANCE ps (2 unless set) of the reference's.
summary=$OUT/summary.txt
printf '%s\n' "${rows[@]}" >"$summary"
if [[ -n ${REFERENCE:-} ]]; then
  tolerance=${TOLERANCE:-2}
  if [[ ! -f $REFERENCE ]]; then
    echo "check_clock: reference summary $REFERENCE is missing" >&2
    failed=1
  else
    echo
    echo "against $REFERENCE, tolerance $tolerance ps"
    names=(clk_min clk_mean clk_max clk_skew axil_min axil_mean axil_max axil_skew)
    for corner in SS TT FF; do
      here=$(awk -v c=$corner '$1 == c { print $5, $6, $7, $8, $10, $11, $12, $13 }' "$summary")
      there=$(awk -v c=$corner '$1 == c { print $5, $6, $7, $8, $10, $11, $12, $13 }' "$REFERENCE")
      read -r -a a <<<"$here"
      read -r -a b <<<"$there"
      if ((${#a[@]} != 8 || ${#b[@]} != 8)); then
        echo "check_clock: $corner: no complete row to compare" >&2
        failed=1
        continue
      fi
      for i in "${!names[@]}"; do
        if [[ ! ${a[i]} =~ ^$number$ || ! ${b[i]} =~ ^$number$ ]]; then
          echo "check_clock: $corner ${names[i]}: '${a[i]}' against '${b[i]}' is not a figure" >&2
          failed=1
        elif awk -v x="${a[i]}" -v y="${b[i]}" -v t="$tolerance" 'BEGIN { d = x - y; if (d < 0) d = -d; exit !(d > t) }'; then
          echo "check_clock: $corner ${names[i]} ${a[i]} against ${b[i]} ps, over $tolerance ps apart" >&2
          failed=1
        else
          printf '%-3s %-10s %7s %7s\n' "$corner" "${names[i]}" "${a[i]}" "${b[i]}"
        fi
      done
    done
  fi
fi

if ((failed)); then
  echo "check_clock: FAIL" >&2
  exit 1
fi
echo "check_clock: pass"
