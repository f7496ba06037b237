#!/usr/bin/env bash
# Hand-off views of a routed database, read back and compared with flat timing
# It runs up to four OpenROAD sessions side by side, one thread each, and the first constraints
# session with VIEW_THREADS - 1 threads beside the layout views.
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
corners="SS TT FF"
cd "$root"

fail() {
  echo "ERROR: $*"
  echo "views: FAIL"
  exit 1
}
[ -f "$odb" ] || fail "no database $odb"
[ -f "$spef" ] || fail "no SPEF $spef"
[ "$threads" -ge 2 ] 2>/dev/null || fail "VIEW_THREADS must be at least 2"

# Constraint files of each mode, in the order that sign-off reads them
sdc_files() {
  python3 - "$1" <<'END'
import os
import sys
import tomllib

mode = sys.argv[1]
with open("signoff/vsd.toml", "rb") as config:
    tables = [table for table in tomllib.load(config).get("mode", []) if table.get("name") == mode]
if len(tables) != 1:
    sys.exit(f"signoff/vsd.toml has {len(tables)} [[mode]] tables named '{mode}'")
files = tables[0].get("sdc", [])
if not isinstance(files, list) or not files:
    sys.exit(f"signoff/vsd.toml gives mode '{mode}' no sdc files")
# Sign-off sets a mode's vars in its sessions, which these sessions do not.
if tables[0].get("vars"):
    sys.exit(f"signoff/vsd.toml gives mode '{mode}' vars, which the view sessions do not set")
for path in files:
    if any(character.isspace() for character in path):
        sys.exit(f"mode '{mode}' lists {path!r}, whose spaces the sessions cannot take")
    if not os.path.isfile(path):
        sys.exit(f"mode '{mode}' lists {path}, which does not exist")
print(" ".join(files))
END
}
func_sdc=$(sdc_files func) || fail "no constraint files for the functional mode"
shift_sdc=$(sdc_files shift) || fail "no constraint files for the shift mode"

rm -rf "$views"
mkdir -p "$views/fault"

# The flow's variable frees the scan controls, which the functional views must hold at 0.
unset VSD_SCAN_FREE
export VSD_ODB=$odb VSD_SPEF=$spef VSD_VIEWS=$views

# One OpenROAD session with its thread count, its log beside the views, and the log's end if
# it fails
session() {
  local log=$views/$1.log count=$2 script=$3
  shift 3
  env "$@" openroad -no_init -threads "$count" -exit "scripts/$script" > "$log" 2>&1 \
    || { tail -n 20 "$log"; fail "scripts/$script failed (see $log)"; }
}

# Jobs in the background, and a wait that fails if any of them did
pids=""
background() {
  "$@" &
  pids="$pids $!"
}
wait_all() {
  local status=0 pid
  for pid in $pids; do
    wait "$pid" || status=1
  done
  pids=""
  [ $status -eq 0 ] || fail "$1"
}

# Layout, and the functional constraints with the arrivals resolved
layout() {
  session layout 1 write_layout_views.tcl
  scripts/stream_gds.sh "$views/vsd.def" "$views/vsd.gds" > "$views/gds.log" 2>&1 \
    || { tail -n 20 "$views/gds.log"; fail "streaming the GDS failed (see $views/gds.log)"; }
  cp "$spef" "$views/vsd.spef"
}
background layout
background session sdc_write_func $((threads - 1)) write_view_sdc.tcl VSD_MODE=func "VSD_SDC_FILES=$func_sdc"
wait_all "the layout views or the functional constraints failed"

# Liberty of each corner, in sessions of its own, beside the constraints read back alone
# write_timing_model's arcs are set from flat timing of all ports at the same corner.
corner() {
  session "model_$1" 1 write_views.tcl VSD_CORNER=$1
  session "flat_$1" 1 flat_ports.tcl VSD_CORNER=$1 VSD_REPORT=$views/flat_$1.txt
  python3 scripts/liberty_arcs.py annotate --lib "$views/timing_model_$1.lib" \
    --flat "$views/flat_$1.txt" --out "$views/vsd_$1.lib" --early "$views/vsd_${1}_early.lib" \
    > "$views/annotate_$1.log" 2>&1 \
    || { cat "$views/annotate_$1.log"; fail "setting the $1 arcs failed"; }
}
constraints() {
  session sdc_sources_func 1 check_view_sdc.tcl VSD_MODE=func "VSD_SDC_FILES=$func_sdc" VSD_SDC_STEP=sources
  session sdc_check_func 1 check_view_sdc.tcl VSD_MODE=func "VSD_SDC_FILES=$func_sdc"
  session sdc_write_shift 1 write_view_sdc.tcl VSD_MODE=shift "VSD_SDC_FILES=$shift_sdc"
  session sdc_sources_shift 1 check_view_sdc.tcl VSD_MODE=shift "VSD_SDC_FILES=$shift_sdc" VSD_SDC_STEP=sources
  session sdc_check_shift 1 check_view_sdc.tcl VSD_MODE=shift "VSD_SDC_FILES=$shift_sdc"
}
for name in $corners; do
  background corner "$name"
done
background constraints
wait_all "a corner's Liberty or the constraints failed"
for name in $corners; do
  cat "$views/annotate_$name.log"
done

# Read back
session check 1 check_views.tcl

# A few ports of each interface, the Liberty pair timed in a top level against flat timing
status=0
for name in $corners; do
  session "time_$name" 1 time_views.tcl VSD_CORNER=$name VSD_FLAT=$views/flat_$name.txt \
    VSD_REPORT=$views/model_$name.txt
  python3 scripts/liberty_arcs.py compare --model "$views/model_$name.txt" --flat "$views/flat_$name.txt" \
    | tee "$views/compare_$name.txt" || status=1
done
[ $status -eq 0 ] || fail "a Liberty arc differs from flat timing"

# The comparison has to catch one clock-to-output arc made 10% slower.
python3 scripts/liberty_arcs.py scale --lib "$views/vsd_SS.lib" --out "$views/fault/vsd_SS.lib" \
  --pin 'out_data[0]' --timing-type rising_edge --table cell_rise --factor 1.1
session fault/time_SS 1 time_views.tcl VSD_CORNER=SS VSD_LIB=$views/fault/vsd_SS.lib \
  VSD_FLAT=$views/flat_SS.txt VSD_REPORT=$views/fault/model_SS.txt
if python3 scripts/liberty_arcs.py compare --model "$views/fault/model_SS.txt" --flat "$views/flat_SS.txt" \
  > "$views/fault/compare_SS.txt"; then
  fail "the comparison passed a Liberty with a scaled arc (see $views/fault/compare_SS.txt)"
fi
grep 'out_data\[0\] .* FAIL' "$views/fault/compare_SS.txt" \
  || fail "the scaled arc of out_data[0] was not the one caught"
echo "views: PASS ($views)"
