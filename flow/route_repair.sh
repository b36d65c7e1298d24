#!/bin/sh
# Hold repair on the routed database, at every corner in both modes
# Usage: flow/route_repair.sh IN OUT FUNC_SDC SHIFT_SDC
#
# Each mode and corner gets a session of its own (flow/route_repair.tcl),
# on parasitics extracted from the database as it then stands, in a session
# that writes no database (flow/extract_session.tcl). A check pass first
# times every mode and corner on the input; when no hold slack is below
# zero the input is copied. Otherwise each session repairs when an endpoint
# is below the margin, and the routing round (flow/route_repair_route.tcl)
# then routes the changed nets and fills, or copies the input when nothing
# changed. The margin is HOLD_MARGIN ps, 5 unless set.
#
# Slew and capacitance are checked on the same extractions at SS, TT and
# FF in function mode with scan_en free (flow/route_slew.tcl). A pin over
# its limit on the input starts the repair as a hold miss does; the repair
# then ends with slew sessions that repair every pin within 10% of its
# limit, before the one routing round. The stage's own database is
# extracted and checked once more at the end, and a pin over its limit
# there stops the stage. A pin within the margin but under the limit on a
# kept input is reported, not repaired, since a repair costs a route of
# every signal wire.
set -eu
in=$1
out=$2
func_sdc=$3
shift_sdc=$4
here=$(dirname "$0")
base=${out%.odb}
openroad="openroad -no_init -threads ${THREADS:-8} -exit"
margin=${HOLD_MARGIN:-5}

# Sequential libraries whose clock gates pass the clock with a constant
# enable (flow/icg_liberty.py)
liberty=$(dirname "$out")/liberty
mkdir -p "$liberty"
for vt in LVT RVT SLVT; do
  for corner in SS TT FF; do
    name=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    python3 "$here/icg_liberty.py" "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" "$liberty/$name"
  done
done

touched=$base.touched
: > "$touched"
: > "$base.rpt"

# Check pass
# Every mode and corner is timed on one extraction of the input. When no
# endpoint is below zero there, the input is the stage's database as it
# stands: a repair would cost a route of every signal wire, which moves
# hold by several picoseconds in either direction. Otherwise the repair
# sessions below run, from the same extraction.
check_spef=${base}_check.spef
echo "== extraction of $in"
IN=$in SPEF=$check_spef $openroad "$here/extract_session.tcl"
misses=0
for mode in func shift; do
  if [ $mode = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
  for corner in SS TT FF; do
    worst_file=${base}_check_${mode}_${corner}.worst
    rm -f "$worst_file"
    echo "== check, $mode mode at $corner"
    IN=$in OUT=${base}_check_${mode}_${corner}.odb SDC=$sdc CORNER=$corner SPEF=$check_spef \
      HOLD_MARGIN=$margin LIBERTY_DIR=$liberty TOUCHED=/dev/null LABEL="check $mode $corner" \
      CHECK_ONLY=1 WORST_FILE=$worst_file $openroad "$here/route_repair.tcl"
    cat "${base}_check_${mode}_${corner}.rpt" >> "$base.rpt"
    worst=$(cat "$worst_file")
    case $worst in
      ''|*[!0-9.-]*) echo "route_repair: $worst_file holds '$worst', not a slack" >&2; exit 1 ;;
    esac
    if awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
      misses=1
    fi
  done
done

# Slew and capacitance on the same extraction
slew_check() {
  db=$1
  spef=$2
  label=$3
  fail=$4
  for corner in SS TT FF; do
    over_file=${base}_${label}_${corner}.over
    rm -f "$over_file"
    echo "== slew and capacitance, $label at $corner"
    IN=$db OUT=${base}_${label}_${corner}.odb SDC=$func_sdc CORNER=$corner SPEF=$spef \
      LIBERTY_DIR=$liberty TOUCHED=/dev/null LABEL="$label $corner" CHECK_ONLY=1 OVER_FILE=$over_file \
      FAIL_OVER=$fail $openroad "$here/route_slew.tcl"
    cat "${base}_${label}_${corner}.rpt" >> "$base.rpt"
    over=$(cat "$over_file")
    case $over in
      ''|*[!0-9]*) echo "route_repair: $over_file holds '$over', not a count" >&2; exit 1 ;;
    esac
    if [ "$over" != 0 ]; then
      slew_over=1
    fi
  done
}
slew_over=0
slew_check "$in" "$check_spef" slew_check 0
if [ $slew_over = 1 ]; then
  misses=1
fi

if [ $misses = 0 ]; then
  echo "== no hold slack below zero in any mode or corner: the input is kept"
  echo "check: no hold slack below zero; no repair, the input is kept" >> "$base.rpt"
  IN=$in START=$in SDC=$func_sdc TOUCHED=$touched OUT=$out $openroad "$here/route_repair_route.tcl"
  rm -f ${base}_check_*.odb
  echo "slew final: the input is kept, so the slew check figures above are the stage's" >> "$base.rpt"
  exit 0
fi

# Repair sessions
current=$in
spef=$check_spef
lines=0
for mode in func shift; do
  if [ $mode = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
  for corner in SS TT FF; do
    # A new extraction only when the last session changed the database
    count=$(wc -l < "$touched")
    if [ "$count" != "$lines" ]; then
      spef=${base}_${mode}_${corner}.spef
      echo "== extraction of $current"
      IN=$current SPEF=$spef $openroad "$here/extract_session.tcl"
      lines=$count
    fi
    next=${base}_${mode}_${corner}.odb
    echo "== hold, $mode mode at $corner"
    IN=$current OUT=$next SDC=$sdc CORNER=$corner SPEF=$spef HOLD_MARGIN=$margin \
      LIBERTY_DIR=$liberty TOUCHED=$touched LABEL="$mode $corner" $openroad "$here/route_repair.tcl"
    cat "${next%.odb}.rpt" >> "$base.rpt"
    current=$next
  done
done

# Slew sessions: pins within 10% of their limit, one corner a session
for corner in SS TT FF; do
  count=$(wc -l < "$touched")
  if [ "$count" != "$lines" ]; then
    spef=${base}_slew_${corner}.spef
    echo "== extraction of $current"
    IN=$current SPEF=$spef $openroad "$here/extract_session.tcl"
    lines=$count
  fi
  next=${base}_slew_${corner}.odb
  echo "== slew and capacitance repair at $corner"
  IN=$current OUT=$next SDC=$func_sdc CORNER=$corner SPEF=$spef LIBERTY_DIR=$liberty \
    TOUCHED=$touched LABEL="slew repair $corner" $openroad "$here/route_slew.tcl"
  cat "${next%.odb}.rpt" >> "$base.rpt"
  # A session with nothing within the margin writes the database unchanged
  current=$next
done

sort -u -o "$touched" "$touched"
echo "== routing round, $(wc -l < "$touched") nets"
IN=$current START=$in SDC=$func_sdc TOUCHED=$touched OUT=$out $openroad "$here/route_repair_route.tcl"
rm -f ${base}_func_*.odb ${base}_shift_*.odb ${base}_slew_*.odb ${base}_check_*.odb

# Slew and capacitance on the extracted wires of the stage's database
final_spef=${base}_final.spef
echo "== extraction of $out"
IN=$out SPEF=$final_spef $openroad "$here/extract_session.tcl"
slew_over=0
slew_check "$out" "$final_spef" slew_final 1
