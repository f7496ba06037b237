#!/usr/bin/env bash
# Hand-off views of a routed database, read back and compared with flat timing
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/make_views.sh FINAL.odb FINAL.spef VIEWS_DIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
odb=$(realpath "$1")
spef=$(realpath "$2")
views=$3
threads=${VIEW_THREADS:-4}
jobs=${VIEW_JOBS:-3}
corners="SS TT FF"
cd "$root"

fail() {
  echo "ERROR: $*"
  echo "views: FAIL"
  exit 1
}
[ -f "$odb" ] || fail "no database $odb"
[ -f "$spef" ] || fail "no SPEF $spef"
rm -rf "$views"
mkdir -p "$views/fault"

# The flow's variable frees the scan controls, which the functional views must hold at 0.
unset VSD_SCAN_FREE
export VSD_ODB=$odb VSD_SPEF=$spef VSD_VIEWS=$views

# One OpenROAD session, its log beside the views, and the log's end if it fails
session() {
  local log=$views/$1.log script=$2
  shift 2
  env "$@" openroad -no_init -threads "$threads" -exit "scripts/$script" > "$log" 2>&1 \
    || { tail -n 20 "$log"; fail "scripts/$script failed (see $log)"; }
}

# Layout
session layout write_layout_views.tcl
scripts/stream_gds.sh "$views/vsd.def" "$views/vsd.gds" > "$views/gds.log" 2>&1 \
  || { tail -n 20 "$views/gds.log"; fail "streaming the GDS failed (see $views/gds.log)"; }
cp "$spef" "$views/vsd.spef"

# Constraints of each mode, written with the arrivals resolved and read back alone
for mode in func shift; do
  session "sdc_write_$mode" write_view_sdc.tcl VSD_MODE=$mode
  session "sdc_check_$mode" check_view_sdc.tcl VSD_MODE=$mode
done

# Liberty of each corner
# Each corner runs in sessions of its own, one thread each, up to VIEW_JOBS corners side by side.
# write_timing_model's arcs are then set from flat timing of all ports at the same corner.
threads=1
status=0
pids=""
for corner in $corners; do
  (
    session "model_$corner" write_views.tcl VSD_CORNER=$corner
    session "flat_$corner" flat_ports.tcl VSD_CORNER=$corner VSD_REPORT=$views/flat_$corner.txt
    python3 scripts/liberty_arcs.py annotate --lib "$views/timing_model_$corner.lib" \
      --flat "$views/flat_$corner.txt" --out "$views/vsd_$corner.lib" --early "$views/vsd_${corner}_early.lib" \
      > "$views/annotate_$corner.log" 2>&1 \
      || { cat "$views/annotate_$corner.log"; fail "setting the $corner arcs failed"; }
  ) &
  if [ "$jobs" -lt 3 ]; then
    wait $! || status=1
  else
    pids="$pids $!"
  fi
done
for pid in $pids; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || fail "a corner's Liberty failed"
for corner in $corners; do
  cat "$views/annotate_$corner.log"
done

# Read back
session check check_views.tcl

# A few ports of each interface, the Liberty pair timed in a top level against flat timing
for corner in $corners; do
  session "time_$corner" time_views.tcl VSD_CORNER=$corner VSD_FLAT=$views/flat_$corner.txt \
    VSD_REPORT=$views/model_$corner.txt
  python3 scripts/liberty_arcs.py compare --model "$views/model_$corner.txt" --flat "$views/flat_$corner.txt" \
    | tee "$views/compare_$corner.txt" || status=1
done
[ $status -eq 0 ] || fail "a Liberty arc differs from flat timing"

# The comparison has to catch one clock-to-output arc made 10% slower.
python3 scripts/liberty_arcs.py scale --lib "$views/vsd_SS.lib" --out "$views/fault/vsd_SS.lib" \
  --pin 'out_data[0]' --timing-type rising_edge --table cell_rise --factor 1.1
session fault/time_SS time_views.tcl VSD_CORNER=SS VSD_LIB=$views/fault/vsd_SS.lib \
  VSD_FLAT=$views/flat_SS.txt VSD_REPORT=$views/fault/model_SS.txt
if python3 scripts/liberty_arcs.py compare --model "$views/fault/model_SS.txt" --flat "$views/flat_SS.txt" \
  > "$views/fault/compare_SS.txt"; then
  fail "the comparison passed a Liberty with a scaled arc (see $views/fault/compare_SS.txt)"
fi
grep 'out_data\[0\] .* FAIL' "$views/fault/compare_SS.txt" \
  || fail "the scaled arc of out_data[0] was not the one caught"
echo "views: PASS ($views)"
