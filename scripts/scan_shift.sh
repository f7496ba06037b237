#!/usr/bin/env bash
# Scan shift through every chain of a placed or routed database, at gate level in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/vsd/base
odb=""
work=$root/build/scan_shift/run
seed=1

usage() {
  cat <<EOF
usage: scripts/scan_shift.sh [--odb FILE.odb] [--work DIR] [--seed N]
With no database given, the first of 6_final.odb, 3_place.odb and 3_3_place_gp.odb under
$results is used.
EOF
}

fail() {
  echo "ERROR: $*"
  echo "scan_shift: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$(realpath -ms "$2"); shift 2 ;;
    --work) work=$(realpath -ms "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
cd "$root"
[ "$seed" -ge 1 ] 2>/dev/null || fail "--seed wants a positive number"
for tool in openroad iverilog vvp python3 awk; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ] \
  || fail "FLOW_HOME does not hold the asap7 cell models"

# Database
if [ -z "$odb" ]; then
  for candidate in $results/6_final.odb $results/3_place.odb $results/3_3_place_gp.odb; do
    if [ -f "$candidate" ]; then
      odb=$candidate
      break
    fi
  done
  [ -n "$odb" ] || fail "no 6_final.odb, 3_place.odb or 3_3_place_gp.odb under $results"
fi
[ -f "$odb" ] || fail "$odb does not exist"
echo "database: $odb"

# Snapshot, taken before the work folder is emptied
# The flow may rewrite its results while this runs, and the database may lie in the work folder.
case $work in
  "$root"/build/?*) ;;
  *) fail "the work folder must lie under $root/build" ;;
esac
mkdir -p "$root/build"
snapshot=$(mktemp -p "$root/build" scan_shift.XXXXXX.odb)
cp "$odb" "$snapshot" || { rm -f "$snapshot"; fail "could not copy $odb"; }
rm -rf "$work"
mkdir -p "$work/cells"
work=$(cd "$work" && pwd)
mv "$snapshot" "$work/design.odb"

# Netlist and chain trace
start=$(date +%s)
VSD_SCAN_ODB=$work/design.odb VSD_SCAN_NETLIST=$work/vsd.v VSD_SCAN_CHAINS=$work/chains.txt \
  openroad -no_init -exit "$root/scripts/scan_trace.tcl" > "$work/trace.log" 2>&1 \
  || fail "openroad could not trace the chains (see $work/trace.log)"
[ -f "$work/chains.txt" ] && [ -s "$work/vsd.v" ] || fail "the trace wrote no chain list or netlist (see $work/trace.log)"
echo "netlist written and chains traced in $(( $(date +%s) - start )) s"

chain_lines=$(grep -c '^chain ' "$work/chains.txt" || true)
[ "$chain_lines" -eq 16 ] || fail "the trace gave $chain_lines chains, not 16 (see $work/trace.log)"
read -r flop_count unchained < <(awk '$1 == "flops" && $3 == "unchained" { print $2, $4 }' "$work/chains.txt") || true
[ -n "${unchained:-}" ] || fail "no flop count in $work/chains.txt"
[ "$flop_count" -gt 0 ] || fail "no scan flop in the database"
broken=$(awk '$1 == "chain" && $6 != "ok"' "$work/chains.txt" | wc -l)
awk '$1 == "chain" { print $2, $3, $4 }' "$work/chains.txt" > "$work/lengths.txt"

if [ "$broken" -gt 0 ] || [ "$unchained" -gt 0 ]; then
  echo
  awk '$1 == "chain" {
         status = $6
         for (k = 7; k <= NF; k++) status = status " " $k
         if (status == "ok") printf "chain %2d  length %5d  parity %d  lockups %d  not simulated\n", $2, $3, $4, $5
         else printf "chain %2d  FAIL  %s\n", $2, status
       }' "$work/chains.txt"
  echo "$flop_count scan flops, $unchained on no chain"
  grep '^  on no chain' "$work/trace.log" || true
  echo "scan_shift: FAIL"
  exit 1
fi

# Cell models of the flavours in the netlist
# The kit ships RVT behaviour only, so each flavour gets a renamed run-time copy. Flop outputs
# get 50 ps because the models have no delay, and behind a clock tree a clock that arrives a few
# delta cycles late could otherwise take its neighbour's new bit.
flavours=$(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$work/vsd.v" | sort -u | sed 's/.*_//' || true)
[ -n "$flavours" ] || fail "no ASAP7 standard cell in $work/vsd.v"
models=()
for flavour in $flavours; do
  for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    copy=$work/cells/$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' "$file" > "$copy"
    models+=("$copy")
  done
  grep -q 'buf #0.05 (QN' "$work"/cells/asap7sc7p5t_SEQ_*_$flavour.v \
    || fail "the flop models of flavour $flavour took no output delay"
done
grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$work/vsd.v" | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$work/cells/physical_only.v" || true
models+=("$work/cells/physical_only.v")

macro_models=$(python3 -c '
import json
print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f.startswith("tb/macros/")))')
[ -n "$macro_models" ] || fail "design.json names no macro models under tb/macros"
for file in $macro_models; do
  models+=("$root/$file")
done

# Build and shift
start=$(date +%s)
iverilog -g2012 -o "$work/scan.vvp" -s vsd_scan_tb "$root/scripts/vsd_scan_tb.sv" "$work/vsd.v" "${models[@]}" \
  > "$work/build.log" 2>&1 || fail "iverilog could not build the testbench (see $work/build.log)"
echo "built in $(( $(date +%s) - start )) s"

start=$(date +%s)
status=0
timeout 1800 vvp -n "$work/scan.vvp" +chains="$work/lengths.txt" +seed="$seed" > "$work/run.log" 2>&1 || status=$?
echo "simulated in $(( $(date +%s) - start )) s, log $work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^SCAN \(PASS\|FAIL\)' "$work/run.log" || fail "the testbench gave no verdict (see $work/run.log)"

# Table and verdict
# Each chain is judged from its own line, so a short or missing line fails that chain.
echo
verdict=0
for i in $(seq 0 15); do
  line=$(grep "^SCAN chain $i " "$work/run.log" || true)
  read -r _ _ _ _ length _ parity _ checked _ mismatches _ first <<< "${line:-x}"
  lockups=$(awk -v i="$i" '$1 == "chain" && $2 == i { print $5 }' "$work/chains.txt")
  if [ -n "$line" ] && [ "$mismatches" = 0 ] && [ "$checked" -ge 100 ]; then
    printf "chain %2d  length %5d  parity %d  lockups %d  checked %4d  PASS\n" "$i" "$length" "$parity" "$lockups" "$checked"
  elif [ -n "$line" ]; then
    printf "chain %2d  length %5d  parity %d  lockups %d  checked %4d  FAIL  %d wrong bits, first at cycle %d\n" \
      "$i" "$length" "$parity" "$lockups" "$checked" "$mismatches" "$first"
    verdict=1
  else
    printf "chain %2d  FAIL  no result in the log\n" "$i"
    verdict=1
  fi
done
grep '^shifted ' "$work/run.log" || true
grep -q '^SCAN PASS$' "$work/run.log" || verdict=1
if [ $verdict -eq 0 ]; then
  echo "scan_shift: PASS"
else
  echo "scan_shift: FAIL"
fi
exit $verdict
