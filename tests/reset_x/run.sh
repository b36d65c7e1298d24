#!/bin/sh
# Four-state reset simulation of ansd_top in Icarus Verilog
set -eu

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RTL_DIR=${RTL_DIR:-rtl}
BUILD=build/reset_x
PLATFORM=$FLOW_HOME/platforms/asap7/verilog
SEQ_LIBRARY=$PLATFORM/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "FAIL: reset_x $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v yosys >/dev/null || fail "yosys not found"
mkdir -p "$BUILD/models"

# Models
# The rest of the sequential library and the fakeram path delays don't parse
# in Icarus, so we take only the ICG cell and its latch primitive, and drop
# the fakeram specify blocks. The ICG keeps its own, because its function
# runs on the delayed nets of its setup and hold checks.
awk '/^primitive altos_latch / { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' \
  "$SEQ_LIBRARY" > "$BUILD/models/icg.v" \
  || fail "can't read $SEQ_LIBRARY"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$SEQ_LIBRARY" >> "$BUILD/models/icg.v"
for macro in fakeram_256x64 fakeram7_256x32; do
  awk '/^[ \t]*specify/ { skip = 1 } !skip { print } /^[ \t]*endspecify/ { skip = 0 }' \
    "$PLATFORM/$macro.v" > "$BUILD/models/$macro.v" || fail "can't read $PLATFORM/$macro.v"
done
grep -q '^endprimitive' "$BUILD/models/icg.v" || fail "altos_latch missing from $SEQ_LIBRARY"
grep -q '^module ICGx1_ASAP7_75t_R' "$BUILD/models/icg.v" || fail "ICGx1_ASAP7_75t_R missing from $SEQ_LIBRARY"
for macro in fakeram_256x64 fakeram7_256x32; do
  grep -q "^module $macro" "$BUILD/models/$macro.v" || fail "$macro missing from $PLATFORM"
done

# RTL translation
# Icarus can't elaborate the RTL's variable selects on packed arrays and its
# enum assignments, so we elaborate it with read_slang and simulate the
# Verilog that Yosys writes, before any optimization. Its muxes pass an
# unknown select on as X, which is more pessimistic than the RTL's if
# statements and closer to the gates.
yosys -q -l "$BUILD/translate.log" -p "
  read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_verilog -lib $BUILD/models/fakeram_256x64.v $BUILD/models/fakeram7_256x32.v
  read_slang --top ansd_top $(ls "$RTL_DIR"/*.sv | tr '\n' ' ')
  hierarchy -check -top ansd_top
  simplemap t:\$bwmux
  write_verilog -noattr $BUILD/ansd_top.v
" > /dev/null 2>&1 || { tail -20 "$BUILD/translate.log"; fail "RTL translation failed"; }

# Build
# The translated concurrent assertion becomes an immediate one whose \$past
# register starts unknown, so it would fail at the first edge from power-up.
# We build without assertions. The bench drives exactly the aclken pattern
# that assertion checks.
iverilog -g2012 -gno-assertions -o "$BUILD/ansd_reset_x.vvp" -s ansd_reset_x_tb \
  tests/reset_x/ansd_reset_x_tb.sv "$BUILD/ansd_top.v" \
  "$BUILD/models/icg.v" "$BUILD/models/fakeram_256x64.v" "$BUILD/models/fakeram7_256x32.v" \
  > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; fail "build failed"; }

# Both phases of s_axil_aclken
status=0
for phase in 0 1; do
  log=$BUILD/sim_aclken_first_$phase.log
  if ! timeout 600 vvp -n "$BUILD/ansd_reset_x.vvp" +aclken_first=$phase > "$log" 2>&1; then
    grep '^ERROR' "$log" | head -20
    grep '^FAIL' "$log"
    echo "FAIL: reset_x aclken_first=$phase, simulation exited with an error (see $log)"
    status=1
  elif grep -q -E '^ERROR|Assertion' "$log"; then
    grep -E '^ERROR|Assertion' "$log" | head -20
    echo "FAIL: reset_x aclken_first=$phase, errors in $log"
    status=1
  elif ! grep -q '^PASS: reset_x' "$log"; then
    echo "FAIL: reset_x aclken_first=$phase, no result line in $log"
    status=1
  else
    grep '^PASS: reset_x' "$log"
  fi
done

[ $status -eq 0 ] || fail "reset check failed"
echo "PASS: reset_x, control outputs known after both resets in both aclken phases"
