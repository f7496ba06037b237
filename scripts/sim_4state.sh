#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output may be X or Z after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/vsd/base
design=""
rtl=0
work=$root/build/checks/sim_4state

usage() {
  cat <<EOF
usage: scripts/sim_4state.sh [--netlist FILE.v|FILE.odb | --rtl] [--work DIR]
With neither given, the first of $results/1_synth.v and 1_2_yosys.v is simulated.
EOF
}

fail() {
  echo "ERROR: $*"
  echo "sim_4state: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) design=$(realpath -ms "$2"); shift 2 ;;
    --rtl) rtl=1; shift ;;
    --work) work=$(realpath -ms "$2"); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
cd "$root"
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# The work folder is emptied, so it must lie under build/.
case $work in
  "$root"/build/?*) ;;
  *) fail "the work folder must lie under $root/build" ;;
esac
rm -rf "$work"
mkdir -p "$work/cells"
work=$(cd "$work" && pwd)

eval "$(python3 - <<'EOF'
import json, shlex
design = json.load(open("design.json"))
print("rtl_files=%s" % shlex.quote(" ".join(design["files"])))
print("include_dirs=%s" % shlex.quote(" ".join(design.get("inc") or [])))
print("macro_models=%s" % shlex.quote(" ".join(f for f in design["bench"]["files"] if f.startswith("tb/macros/"))))
EOF
)"
[ -n "$macro_models" ] || fail "design.json names no macro models under tb/macros"

# Design
sources=()
if [ $rtl -eq 1 ]; then
  [ -z "$design" ] || fail "give either --netlist or --rtl"

  # Icarus cannot read parts of the RTL (array slices in continuous assignments), so Yosys
  # elaborates it first, with processes only and no optimization that could hide an X.
  command -v yosys >/dev/null || fail "yosys is not on PATH"
  includes=""
  for dir in $include_dirs; do
    includes="$includes -I $root/$dir"
  done
  yosys -q -p "read_slang $includes $(for file in $rtl_files $macro_models; do printf "%s " "$root/$file"; done) --top vsd; proc; write_verilog -noattr $work/vsd_rtl.v" \
    > "$work/elaborate.log" 2>&1 || fail "yosys could not elaborate the RTL (see $work/elaborate.log)"
  echo "design: RTL ($rtl_files), elaborated by Yosys into $work/vsd_rtl.v"
  echo "macro models: $macro_models"
  sources+=("$work/vsd_rtl.v")
else
  if [ -z "$design" ]; then
    for candidate in $results/1_synth.v $results/1_2_yosys.v; do
      if [ -f "$candidate" ]; then
        design=$candidate
        break
      fi
    done
    [ -n "$design" ] || fail "no 1_synth.v or 1_2_yosys.v under $results (give --netlist or --rtl)"
  fi
  [ -f "$design" ] || fail "$design does not exist"
  design=$(realpath "$design")
  if [ "${design##*.}" = odb ]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$work/vsd.v" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write a netlist from $design (see $work/write_netlist.log)"
    echo "design: netlist written from $design"
    design=$work/vsd.v
  else
    echo "design: netlist $design"
  fi
  sources+=("$design")

  # Cell models, renamed from the kit's RVT behaviour for each flavour in the netlist
  [ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ] \
    || fail "FLOW_HOME does not hold the asap7 cell models"
  flavours=$(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$design" | sort -u | sed 's/.*_//' || true)
  [ -n "$flavours" ] || fail "no ASAP7 standard cell in $design"
  for flavour in $flavours; do
    for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
      copy=$work/cells/$(basename "$file" .v)_$flavour.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
      sources+=("$copy")
    done
  done
  grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$design" | sort -u \
    | awk '{ print "module " $1 "; endmodule" }' > "$work/cells/physical_only.v" || true
  sources+=("$work/cells/physical_only.v")
  for file in $macro_models; do
    sources+=("$root/$file")
  done
  echo "macro models: $macro_models"
fi

# Build and run
start=$(date +%s)
iverilog -g2012 -o "$work/xcheck.vvp" -s vsd_xcheck_tb \
  "$root/scripts/vsd_xcheck_tb.sv" "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "iverilog could not build the testbench (see $work/build.log)"
status=0
timeout 1800 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || status=$?
echo "simulated in $(( $(date +%s) - start )) s, log $work/run.log"
grep -v '^VCD\|^\s*$' "$work/run.log" | tail -14
[ $status -eq 0 ] || fail "vvp stopped with status $status"
if grep -q '^XCHECK PASS$' "$work/run.log" && ! grep -q 'XCHECK FAIL' "$work/run.log"; then
  echo "sim_4state: PASS"
  exit 0
fi
echo "sim_4state: FAIL"
exit 1
