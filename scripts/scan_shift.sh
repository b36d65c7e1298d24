#!/usr/bin/env bash
# Scan shift simulation of the stitched database
set -euo pipefail

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build/flow}
OUT=${OUT:-build/scan_shift}
DB=${DB:-$BUILD/10_stitch.odb}
REPORT=${REPORT:-$BUILD/10_stitch.rpt}
BENCH=tests/scan_shift/ansd_scan_shift_tb.sv
MODELS=$FLOW_HOME/platforms/asap7/verilog

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

# Tools and inputs
for tool in openroad iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ -f $DB ]] || fail "$DB is missing, run make place first"
[[ -f $REPORT ]] || fail "$REPORT is missing, run make place first"
CELLS=(
  $MODELS/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
  $MODELS/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $MODELS/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
  $MODELS/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $MODELS/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $MODELS/stdcell/empty.v
)
MEMORIES=($MODELS/fakeram_256x64.v $MODELS/fakeram7_256x32.v)
for file in "${CELLS[@]}" "${MEMORIES[@]}" $BENCH; do
  [[ -f $file ]] || fail "$file is missing"
done
mkdir -p $OUT

# Memory models
# Icarus rejects the edge-sensitive full path in the specify block of the
# memory models, so we simulate build copies without it. The memories are
# not on any chain.
for file in "${MEMORIES[@]}"; do
  sed '/^ *specify/,/^ *endspecify/d' $file > $OUT/$(basename $file)
  CELLS+=($OUT/$(basename $file))
done

# Chain lengths from the stitch report
LENGTHS=()
stitched=0
declare -A seen
chains=-1
while read -r line; do
  if [[ $line =~ ^chain\ ([0-9]+)\ (main|axil)\ ([0-9]+)\ flops$ ]]; then
    index=${BASH_REMATCH[1]}
    [[ -z ${seen[$index]:-} ]] || fail "chain $index twice in $REPORT"
    seen[$index]=1
    LENGTHS+=("+length$index=${BASH_REMATCH[3]}")
    stitched=$((stitched + BASH_REMATCH[3]))
  elif [[ $line =~ ^chains\ ([0-9]+)$ ]]; then
    chains=${BASH_REMATCH[1]}
  else
    fail "unexpected line in $REPORT: $line"
  fi
done < $REPORT
[[ $chains == 16 ]] || fail "$REPORT gives $chains chains, the block has 16"
for ((i = 0; i < chains; i++)); do
  [[ -n ${seen[$i]:-} ]] || fail "chain $i missing from $REPORT"
done

# Netlist
# A netlist given in NETLIST is simulated as it is, without an export.
start=$SECONDS
if [[ -z ${NETLIST:-} ]]; then
  NETLIST=$OUT/ansd_top.v
  rm -f $NETLIST
  echo "read_db $DB
write_verilog $NETLIST" | timeout 300 openroad -no_init -threads 4 -exit > $OUT/write_verilog.log 2>&1 ||
    fail "netlist export failed, see $OUT/write_verilog.log"
fi
[[ -s $NETLIST ]] || fail "$NETLIST is missing or empty"

# Cell names for simulation
# The models exist for the R cells only, so the L and SL cells are renamed
# in a build copy. Scan flops go through a wrapper with a 20 ps clock to QN
# delay, because the models have zero delay and a flop behind a clock gate
# would otherwise take the new value of its predecessor in the same edge.
SIM_NETLIST=$OUT/$(basename $NETLIST .v)_sim.v
sed -E -e 's/^( *)(SDFHx[0-9])_ASAP7_75t_(L|R|SL) /\1\2_scan_shift /' \
       -e 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' $NETLIST > $SIM_NETLIST
if grep -qE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' $SIM_NETLIST; then
  fail "cells left without a model name in $SIM_NETLIST"
fi
WRAPPERS=$OUT/scan_flops.v
: > $WRAPPERS
for cell in $(grep -oE '^ *SDFHx[0-9]_scan_shift ' $SIM_NETLIST | sort -u); do
  size=${cell%_scan_shift}
  cat >> $WRAPPERS <<EOF
\`timescale 1ns / 1ps
module $cell (output QN, input D, SE, SI, CLK);
  wire qn;
  ${size}_ASAP7_75t_R model (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule
EOF
done
[[ -s $WRAPPERS ]] || fail "no scan flops in $NETLIST"
flops=$(grep -cE '^ *SDFHx[0-9]_scan_shift ' $SIM_NETLIST)
[[ $flops == $stitched ]] || fail "$NETLIST has $flops scan flops, the chains in $REPORT hold $stitched"

# Compile
timeout 300 iverilog -g2012 -s ansd_scan_shift_tb -o $OUT/scan_shift.vvp \
  $BENCH $SIM_NETLIST $WRAPPERS "${CELLS[@]}" > $OUT/iverilog.log 2>&1 ||
  fail "iverilog failed, see $OUT/iverilog.log"

# Shift
# The memory models warn about unknown addresses in every cycle, so the
# simulation log stays in the build folder and only the chain lines are shown.
status=0
timeout 600 vvp -n $OUT/scan_shift.vvp "${LENGTHS[@]}" > $OUT/scan_shift.log 2>&1 || status=$?
grep -E '^(chain [0-9]+ (PASS|FAIL)|scan_shift:|FATAL|ERROR)' $OUT/scan_shift.log || true
passed=$(grep -cE '^chain [0-9]+ PASS' $OUT/scan_shift.log || true)
echo "scan_shift: $NETLIST, $((SECONDS - start)) s"
[[ $status == 0 ]] || fail "simulation exited with $status, see $OUT/scan_shift.log"
[[ $passed == $chains ]] || fail "$passed of $chains chains passed"
grep -q "^scan_shift: $chains chains passed" $OUT/scan_shift.log || fail "no summary in $OUT/scan_shift.log"
echo "scan_shift: PASS"
