#!/bin/sh
# Hold, slew and capacitance repair on the routed database, at every corner
# Usage: flow/route_repair.sh IN OUT FUNC_SDC SHIFT_SDC
#
# Each mode and corner gets a session of its own (flow/route_repair.tcl for
# hold, flow/route_slew.tcl for slew and capacitance), on parasitics
# extracted from the database as it then stands, in a session that writes
# no database (flow/extract_session.tcl).
#
# The stage works in rounds. A round's check pass times hold in both modes
# and slew and capacitance in function mode with scan_en free, at SS, TT
# and FF, on one extraction of the round's database. When no hold slack is
# below zero and no pin is over its limit, that database is the stage's.
# Otherwise the repair sessions run: hold at every mode and corner, each
# repairing every endpoint below HOLD_MARGIN ps (5 unless set), then slew
# and capacitance at each corner, repairing every pin within 10% of its
# limit. The routing round (flow/route_repair_route.tcl) then routes every
# signal wire again with the clock wires kept, or, with ROUTE_ROUND=held in
# the environment (the I/O ECO's repair), only the changed nets with every
# other wire held, and the next round checks its result. A full route moves hold by several picoseconds either way
# (run route-13: one scan input path lost 14 ps to a shorter wire), so the
# check after it decides. The stage stops when a check still fails after
# ROUTE_ROUNDS routing rounds (3 unless set).
#
# A pin within the slew margin but under its limit on a database that
# passes its check is reported, not repaired, since a repair costs a route
# of every signal wire.
set -eu
in=$1
out=$2
func_sdc=$3
shift_sdc=$4
here=$(dirname "$0")
base=${out%.odb}
openroad="openroad -no_init -threads ${THREADS:-8} -exit"
margin=${HOLD_MARGIN:-5}
rounds=${ROUTE_ROUNDS:-3}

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

: > "$base.rpt"

# Check pass of one round on DB, with its extraction in SPEF; sets misses
check() {
  db=$1
  spef=$2
  tag=$3
  misses=0
  echo "== extraction of $db"
  IN=$db SPEF=$spef $openroad "$here/extract_session.tcl"
  for mode in func shift; do
    if [ $mode = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
    for corner in SS TT FF; do
      worst_file=${base}_${tag}_${mode}_${corner}.worst
      rm -f "$worst_file"
      echo "== $tag, hold in $mode mode at $corner"
      IN=$db OUT=${base}_${tag}_${mode}_${corner}.odb SDC=$sdc CORNER=$corner SPEF=$spef \
        HOLD_MARGIN=$margin LIBERTY_DIR=$liberty TOUCHED=/dev/null LABEL="$tag $mode $corner" \
        CHECK_ONLY=1 WORST_FILE=$worst_file $openroad "$here/route_repair.tcl"
      cat "${base}_${tag}_${mode}_${corner}.rpt" >> "$base.rpt"
      worst=$(cat "$worst_file")
      case $worst in
        ''|*[!0-9.-]*) echo "route_repair: $worst_file holds '$worst', not a slack" >&2; exit 1 ;;
      esac
      if awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
        misses=1
      fi
    done
  done
  for corner in SS TT FF; do
    over_file=${base}_${tag}_slew_${corner}.over
    rm -f "$over_file"
    echo "== $tag, slew and capacitance at $corner"
    IN=$db OUT=${base}_${tag}_slew_${corner}.odb SDC=$func_sdc CORNER=$corner SPEF=$spef \
      LIBERTY_DIR=$liberty TOUCHED=/dev/null LABEL="$tag slew $corner" CHECK_ONLY=1 OVER_FILE=$over_file \
      FAIL_OVER=0 $openroad "$here/route_slew.tcl"
    cat "${base}_${tag}_slew_${corner}.rpt" >> "$base.rpt"
    over=$(cat "$over_file")
    case $over in
      ''|*[!0-9]*) echo "route_repair: $over_file holds '$over', not a count" >&2; exit 1 ;;
    esac
    if [ "$over" != 0 ]; then
      misses=1
    fi
  done
}

current=$in
round=0
while :; do
  check "$current" "${base}_check$round.spef" "check$round"
  if [ $misses = 0 ]; then
    if [ $round = 0 ]; then
      echo "== round 0: no hold slack below zero and no pin over its limit: the input is kept"
      echo "check0: no hold slack below zero and no pin over its limit; no repair, the input is kept" >> "$base.rpt"
      : > "$base.touched"
      IN=$in START=$in SDC=$func_sdc TOUCHED=$base.touched OUT=$out $openroad "$here/route_repair_route.tcl"
    else
      echo "== check after routing round $round passes"
      echo "check$round: no hold slack below zero and no pin over its limit; the database of routing round $round is the stage's" >> "$base.rpt"
      cp "$current" "$out"
      cp "${current%.odb}.def" "$base.def"
      cp "${current%.odb}.v" "$base.v"
    fi
    break
  fi
  if [ $round -ge "$rounds" ]; then
    echo "route_repair: hold or slew misses remain after $rounds routing rounds, see $base.rpt" >&2
    exit 1
  fi
  round=$((round + 1))

  # Repair sessions of this round, from the check's extraction
  touched=${base}_round$round.touched
  : > "$touched"
  start=$current
  spef=${base}_check$((round - 1)).spef
  lines=0
  for mode in func shift; do
    if [ $mode = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
    for corner in SS TT FF; do
      # A new extraction only when the last session changed the database
      count=$(wc -l < "$touched")
      if [ "$count" != "$lines" ]; then
        spef=${base}_round${round}_${mode}_${corner}.spef
        echo "== extraction of $current"
        IN=$current SPEF=$spef $openroad "$here/extract_session.tcl"
        lines=$count
      fi
      next=${base}_round${round}_${mode}_${corner}.odb
      echo "== round $round, hold in $mode mode at $corner"
      IN=$current OUT=$next SDC=$sdc CORNER=$corner SPEF=$spef HOLD_MARGIN=$margin \
        LIBERTY_DIR=$liberty TOUCHED=$touched LABEL="round $round $mode $corner" $openroad "$here/route_repair.tcl"
      cat "${next%.odb}.rpt" >> "$base.rpt"
      current=$next
    done
  done
  for corner in SS TT FF; do
    count=$(wc -l < "$touched")
    if [ "$count" != "$lines" ]; then
      spef=${base}_round${round}_slew_${corner}.spef
      echo "== extraction of $current"
      IN=$current SPEF=$spef $openroad "$here/extract_session.tcl"
      lines=$count
    fi
    next=${base}_round${round}_slew_${corner}.odb
    echo "== round $round, slew and capacitance repair at $corner"
    IN=$current OUT=$next SDC=$func_sdc CORNER=$corner SPEF=$spef LIBERTY_DIR=$liberty \
      TOUCHED=$touched LABEL="round $round slew $corner" $openroad "$here/route_slew.tcl"
    cat "${next%.odb}.rpt" >> "$base.rpt"
    current=$next
  done

  # Routing round
  sort -u -o "$touched" "$touched"
  if [ ! -s "$touched" ]; then
    echo "route_repair: round $round found misses but its repair changed no cell, see $base.rpt" >&2
    exit 1
  fi
  routed=${base}_round$round.odb
  echo "== routing round $round, $(wc -l < "$touched") nets changed"
  IN=$current START=$start SDC=$func_sdc TOUCHED=$touched OUT=$routed $openroad "$here/route_repair_route.tcl"
  cat "${routed%.odb}.rpt" >> "$base.rpt"
  rm -f ${base}_round${round}_*.odb ${base}_check*_*.odb
  current=$routed
done
rm -f ${base}_round*.odb ${base}_check*_*.odb
