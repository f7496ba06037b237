#!/usr/bin/env bash
# Testbench runs on the four-lane build of the decoder
set -euo pipefail

cd "$(dirname "$0")/.."

build=build/lanes4
mkdir -p "$build"

read_design() {
  python3 -c "import json; design = json.load(open('design.json')); $1"
}

top=$(read_design 'print(design["bench"]["top"])')
timescale=$(read_design 'print(design["bench"].get("timescale") or "1ns/1ps")')
includes=$(read_design 'print(" ".join("-I" + path for path in design["inc"] + design["bench"]["inc"]))')
files=$(read_design 'print(" ".join(design["files"] + design["bench"]["files"]))')

# shellcheck disable=SC2086
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale "$timescale" +define+VSD_LANES=4 --top-module "$top" \
    --Mdir "$build/obj" -o vsd_tb $includes $files > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
fi

status=0
for run in "+test=stalls +seed=1" "+test=full_load"; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
  # shellcheck disable=SC2086
  "$build/obj/vsd_tb" $run > "$log" 2>&1 || true

  # Verilator's own closing lines start with a dash.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "PASS $run"
  else
    echo "FAIL $run: $last"
    status=1
  fi
done
exit $status
