#!/usr/bin/env bash
# Standard-cell power of the idle, position-only and full-load workloads at gate level
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/vsd/base
odb=""
netlist=""
spef=""
sdc=""
work=$root/build/checks/power
jobs=4

usage() {
  cat <<EOF
usage: scripts/power_ratio.sh [--odb FILE.odb] [--netlist FILE.v] [--spef FILE.spef] [--sdc FILE.sdc]
                              [--work DIR] [--jobs N]
With no design given, the first of $results/6_final.odb and 3_place.odb is used.
Wires come from --spef when given, else from the placement of --odb.
EOF
}

fail() {
  echo "ERROR: $*"
  echo "power_ratio: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$(realpath -ms "$2"); shift 2 ;;
    --netlist) netlist=$(realpath -ms "$2"); shift 2 ;;
    --spef) spef=$(realpath -ms "$2"); shift 2 ;;
    --sdc) sdc=$(realpath -ms "$2"); shift 2 ;;
    --work) work=$(realpath -ms "$2"); shift 2 ;;
    --jobs|-j) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
cd "$root"
[ "$jobs" -ge 1 ] 2>/dev/null || fail "--jobs wants a number"
[ "$jobs" -le 4 ] || jobs=4

# Inputs
if [ -z "$odb" ] && [ -z "$netlist" ]; then
  for candidate in $results/6_final.odb $results/3_place.odb; do
    if [ -f "$candidate" ]; then
      odb=$candidate
      break
    fi
  done
  [ -n "$odb" ] || fail "no 6_final.odb or 3_place.odb under $results"
fi
[ -n "$odb" ] || [ -n "$spef" ] || fail "a netlist alone has no wires: give --spef, or --odb of a placed design"
for file in "$odb" "$netlist" "$spef"; do
  [ -z "$file" ] || [ -f "$file" ] || fail "$file does not exist"
done
if [ -z "$sdc" ] && [ -n "$odb" ] && [ -f "${odb%.odb}.sdc" ]; then
  sdc=${odb%.odb}.sdc
fi
[ -n "$sdc" ] || sdc=$root/constraints/vsd_func.sdc
[ -f "$sdc" ] || fail "$sdc does not exist"
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || fail "FLOW_HOME does not hold the asap7 platform"
for tool in verilator openroad python3 awk; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

platform=$FLOW_HOME/platforms/asap7
# The work folder is emptied, so it must lie under build/.
case $work in
  "$root"/build/?*) ;;
  *) fail "the work folder must lie under $root/build" ;;
esac
rm -rf "$work"
mkdir -p "$work/cells"
work=$(cd "$work" && pwd)

# Snapshot of the inputs
# The flow may rewrite its results while this runs, and a netlist that differs from the
# database leaves pins without activity.
mkdir -p "$work/inputs"
echo "database:   ${odb:-none}"
echo "sdc:        $sdc"
if [ -n "$odb" ]; then
  cp "$odb" "$work/inputs/design.odb"
  odb=$work/inputs/design.odb
fi
cp "$sdc" "$work/inputs/design.sdc"
sdc=$work/inputs/design.sdc
if [ -n "$spef" ]; then
  cp "$spef" "$work/inputs/design.spef"
  spef=$work/inputs/design.spef
fi
if [ -n "$netlist" ]; then
  cp "$netlist" "$work/inputs/design.v"
  netlist=$work/inputs/design.v
fi

# Netlist from the database
if [ -z "$netlist" ]; then
  netlist=$work/vsd.v
  cat > "$work/write_netlist.tcl" <<EOF
read_db $odb
write_verilog $netlist
EOF
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $odb (see $work/write_netlist.log)"
fi
echo "netlist:    $netlist"
echo "parasitics: ${spef:-estimated from placement with $platform/setRC.tcl}"

# Bench settings from design.json
eval "$(python3 - <<'EOF'
import json, shlex
design = json.load(open("design.json"))
bench = design["bench"]
print("bench_files=%s" % shlex.quote(" ".join(bench["files"])))
print("include_dirs=%s" % shlex.quote(" ".join(sorted(set(bench.get("inc") or []) | set(design.get("inc") or [])))))
print("defines=%s" % shlex.quote(" ".join("+define+%s" % d for d in (bench.get("defines") or []))))
print("timescale=%s" % shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period_ns=%s" % design["clocks"][0]["period_ns"])
print("macros=%s" % shlex.quote(" ".join(design.get("macros") or [])))
EOF
)"

# Cell models of the flavours in the netlist
# The kit ships RVT behaviour only, so each flavour gets a renamed run-time copy.
flavours=$(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/.*_//' || true)
[ -n "$flavours" ] || fail "no ASAP7 standard cell in $netlist"
models=()
for flavour in $flavours; do
  for file in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    copy=$work/cells/$(basename "$file" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
    models+=("$copy")
  done
done

# Taps, fillers and decaps have no model, so they get empty modules.
grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$work/cells/physical_only.v" || true
models+=("$work/cells/physical_only.v")

# Gate-level bench
# -fno-gate works round an internal error of Verilator 5.046 (V3Localize) on the bench's
# forked tasks, which appears only when tracing is on. The cells' own scopes must be traced,
# since OpenSTA takes pin activity from them. The C++ is built at low optimization because
# building takes far longer than the runs.
includes=""
for dir in $include_dirs; do
  includes="$includes -I$root/$dir"
done
start=$(date +%s)
echo "building the gate-level bench in $work/obj"
verilator --binary --timing -j "$jobs" --trace --trace-underscore -fno-gate \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale "$timescale" $includes $defines \
  --top-module vsd_power_tb -Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  "$root/scripts/vsd_power_tb.sv" $(for file in $bench_files; do echo "$root/$file"; done) \
  "$netlist" "${models[@]}" > "$work/build.log" 2>&1 \
  || fail "verilator could not build the bench (see $work/build.log)"
echo "built in $(( $(date +%s) - start )) s"

# Workload runs
# The traffic windows run from the first to the last output beat, the idle window is the
# bench's own quiet stretch after set-up.
workloads="full_load positions idle"
start=$(date +%s)
for workload in $workloads; do
  timeout 1200 "$work/obj/Vvsd_power_tb" +test=$workload +dump=$work/$workload.vcd +period_ns=$period_ns \
    > "$work/$workload.log" 2>&1 &
  echo $! > "$work/$workload.pid"
done
for workload in $workloads; do
  status=0
  wait "$(cat "$work/$workload.pid")" || status=$?
  [ $status -eq 0 ] || fail "the $workload run stopped with status $status (see $work/$workload.log)"
  grep -q '^BENCH PASS$' "$work/$workload.log" && ! grep -q 'BENCH FAIL' "$work/$workload.log" \
    || fail "the $workload run did not pass, so its activity is not used (see $work/$workload.log)"
  window=$(grep '^POWER WINDOW' "$work/$workload.log" || true)
  [ -n "$window" ] || fail "the $workload run closed no window (see $work/$workload.log)"
  echo "$window" | awk '{ print $3, $4 }' > "$work/$workload.window"
done
echo "simulated in $(( $(date +%s) - start )) s"

# Cut each dump at its window end
for workload in $workloads; do
  read -r window_start window_end < "$work/$workload.window"
  awk -v end_ps="$window_end" '
    /^\$timescale/ {
      scale = $0
      sub(/^\$timescale[ \t]*/, "", scale)
      sub(/[ \t]*\$end.*/, "", scale)
      unit = scale
      gsub(/[0-9 ]/, "", unit)
      number = scale
      gsub(/[^0-9]/, "", number)
      factor = (unit == "fs") ? 0.001 : (unit == "ps") ? 1 : (unit == "ns") ? 1000 : (unit == "us") ? 1e6 : 0
      if (factor == 0 || number == "") { print "unknown timescale " scale > "/dev/stderr"; exit 2 }
      end_tick = end_ps / (factor * number)
    }
    /^#[0-9]+$/ {
      if (end_tick == "") { print "timestamp before any timescale" > "/dev/stderr"; exit 2 }
      if (substr($0, 2) + 0 > end_tick) { print "#" end_tick; done = 1; exit 0 }
    }
    { print }
    END { if (!done && end_tick != "") print "#" end_tick }
  ' "$work/$workload.vcd" > "$work/$workload.window.vcd" || fail "could not cut $work/$workload.vcd"
  rm -f "$work/$workload.vcd"
done

# Liberty by corner
# The macros have a typical view only, which serves both corners. Their power is left out of
# the figures anyway.
select_libraries() {
  local corner=$1
  corner_libs=""
  for flavour in $flavours; do
    local vt=${flavour}VT
    local found
    found=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib* 2>/dev/null | grep -v -e FAKE -e _250407 || true)
    [ "$(echo "$found" | grep -c .)" -eq 5 ] || fail "expected five $vt $corner Liberty files, found: $found"
    corner_libs="$corner_libs $found"
  done
  for macro in $macros; do
    [ -f "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty for $macro"
    corner_libs="$corner_libs $platform/lib/NLDM/$macro.lib"
  done
}
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavour in $flavours; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
for macro in $macros; do
  lefs="$lefs $platform/lef/$macro.lef"
done

# Power by corner and workload
start=$(date +%s)
running=0
for corner in SS TT; do
  select_libraries $corner
  for workload in $workloads; do
    VSD_POWER_LIBS="$corner_libs" VSD_POWER_ODB="$odb" VSD_POWER_NETLIST="$netlist" VSD_POWER_LEFS="$lefs" \
      VSD_POWER_SDC="$sdc" VSD_POWER_SPEF="$spef" VSD_POWER_SCOPE=vsd_power_tb/bench/dut \
      VSD_POWER_VCD="$work/$workload.window.vcd" \
      openroad -no_init -exit "$root/scripts/power_report.tcl" > "$work/$workload.$corner.power" 2>&1 &
    echo $! > "$work/$workload.$corner.pid"
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done
wait || true
for corner in SS TT; do
  for workload in $workloads; do
    report=$work/$workload.$corner.power
    grep -q '^Total ' "$report" || fail "no power report for $workload at $corner (see $report)"
  done
done
echo "power read in $(( $(date +%s) - start )) s"

# Table and verdict
# A pin count of the activity below 95% means the dump missed part of the netlist.
python3 - "$work" "$period_ns" $workloads <<'EOF'
import re, sys
work, period_ns, workloads = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
targets = [("idle", 15.0), ("positions", 35.0)]
errors = []

def read_report(path):
    text = open(path).read()
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % name, text, re.M)
        if not match:
            errors.append("%s: no %s line" % (path, name))
            return None
        groups[name] = [float(value) for value in match.groups()]
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        errors.append("%s: no activity annotation summary" % path)
        return None
    pins = int(annotated.group(1)) + int(missing.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    if share < 95.0:
        errors.append("%s: activity on %.1f%% of pins only" % (path, share))
    cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    return {"cells": cells * 1e3, "leakage": (groups["Total"][2] - groups["Macro"][2]) * 1e3,
            "macro": groups["Macro"][3] * 1e3, "annotated": share}

power = {}
for corner in ("SS", "TT"):
    for workload in workloads:
        power[workload, corner] = read_report("%s/%s.%s.power" % (work, workload, corner))
if errors:
    for error in errors:
        print("ERROR: " + error)
    print("power_ratio: FAIL")
    sys.exit(1)

print()
print("%-10s %10s %8s %12s %12s %12s %12s %9s" % ("workload", "window ns", "cycles", "SS cells mW", "SS leak mW",
                                                 "TT cells mW", "SS macro mW", "activity"))
for workload in workloads:
    start, end = [int(value) for value in open("%s/%s.window" % (work, workload)).read().split()]
    span = (end - start) / 1000.0
    ss, tt = power[workload, "SS"], power[workload, "TT"]
    print("%-10s %10.1f %8.0f %12.4f %12.4f %12.4f %12.4f %8.1f%%" % (workload, span, span / period_ns, ss["cells"],
                                                                   ss["leakage"], tt["cells"], ss["macro"],
                                                                   ss["annotated"]))
print()
verdict = 0
for workload, target in targets:
    ratios = {corner: 100.0 * power[workload, corner]["cells"] / power["full_load", corner]["cells"]
              for corner in ("SS", "TT")}
    result = "PASS" if ratios["SS"] <= target else "FAIL"
    verdict |= result == "FAIL"
    print("%s / full_load at SS: %.1f%% (target at most %.0f%%, TT %.1f%%): %s" % (workload, ratios["SS"], target,
                                                                                 ratios["TT"], result))
print("power_ratio: %s" % ("FAIL" if verdict else "PASS"))
sys.exit(verdict)
EOF
