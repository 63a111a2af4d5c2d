#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(cd "${1:-$root}" 2>/dev/null && pwd) || { echo "four_state: FAIL no folder ${1:-}"; exit 1; }
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
seconds=${FOUR_STATE_SECONDS:-900}

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -r "$design/design.json" ] || fail "no design.json in $design"
[ -r "$root/scripts/four_state_tb.sv" ] || fail "no testbench scripts/four_state_tb.sv"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# rtl and macros from design.json
python3 - "$design/design.json" >"$work/lists" <<'EOF' || fail "design.json is unreadable"
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design["macros"]))
EOF
read -r -a files < <(sed -n 1p "$work/lists")
read -r -a macros < <(sed -n 2p "$work/lists")
[ ${#files[@]} -gt 0 ] || fail "design.json lists no files"
sources=()
for file in "${files[@]}"; do
  [ -r "$design/$file" ] || fail "missing $design/$file"
  sources+=("$design/$file")
done

# run-time model copies
# The copies drop the specify blocks, which Icarus rejects in the macro models. The clock gate is taken alone
# with its latch primitive from the sequential cells.
[ -r "$root/scripts/cell_model.awk" ] || fail "no scripts/cell_model.awk"
for macro in "${macros[@]}"; do
  [ -r "$models/$macro.v" ] || fail "missing macro model $models/$macro.v"
  awk -f "$root/scripts/cell_model.awk" "$models/$macro.v" >"$work/$macro.v"
  sources+=("$work/$macro.v")
done

sequential=$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -r "$sequential" ] || fail "missing cell model $sequential"
gates=$(grep -ohE '\bICG[A-Za-z0-9]*_ASAP7_75t_R\b' "${sources[@]}" | sort -u)
[ -n "$gates" ] || fail "no clock gate cell found in the RTL"
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ {keep = 1} keep {print} /^endprimitive/ && keep {exit}' "$sequential"
  for gate in $gates; do
    awk -v name="$gate" '$1 == "module" && $2 == name {keep = 1} keep {print} /^endmodule/ {keep = 0}' "$sequential"
  done
} | awk -f "$root/scripts/cell_model.awk" >"$work/clock_gate.v"
for gate in $gates; do
  grep -q "^module $gate " "$work/clock_gate.v" || fail "no model of $gate in $sequential"
done
sources+=("$work/clock_gate.v")

# compile and run
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "${sources[@]}" "$root/scripts/four_state_tb.sv" \
  2>"$work/compile.log" || { cat "$work/compile.log"; fail "compile"; }
timeout "$seconds" vvp -n "$work/four_state.vvp" >"$work/run.log" 2>&1
status=$?
grep -E "four_state:" "$work/run.log"
[ $status -ne 124 ] || fail "time-out after $seconds s"
[ $status -eq 0 ] || { tail -20 "$work/run.log"; fail "simulator exit status $status"; }
grep -q "^four_state: FAIL" "$work/run.log" && exit 1
grep -q "^four_state: PASS" "$work/run.log" || fail "no result line"
exit 0
