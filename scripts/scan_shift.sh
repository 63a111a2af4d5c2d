#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/sucrose_mfnr/scan
design=${1:-$results/6_final.odb}
chains=${2:-$results/scan_chains_tree.txt}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
seconds=${SCAN_SHIFT_SECONDS:-3600}

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

for tool in iverilog vvp python3 timeout openroad; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -r "$design" ] || fail "no netlist or database $design"
[ -r "$chains" ] || fail "no chain file $chains"
for helper in scan_chains.py scan_shift_tb.sv cell_model.awk; do
  [ -r "$root/scripts/$helper" ] || fail "no scripts/$helper"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# netlist
case "$design" in
  *.odb)
    netlist=$work/netlist.v
    cat >"$work/write_netlist.tcl" <<'EOF'
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
EOF
    DATABASE=$design NETLIST=$netlist openroad -no_init -no_splash -exit -threads 1 "$work/write_netlist.tcl" \
      >"$work/openroad.log" 2>&1 || { tail -5 "$work/openroad.log"; fail "can't write a netlist from $design"; }
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a .v netlist nor an .odb database"
    ;;
esac

# chains
python3 "$root/scripts/scan_chains.py" "$chains" "$netlist" "$work/chains.svh" || exit 1

# run-time model copies
# The kit models are RVT only, so each flavour gets a renamed copy. Register outputs get 20 ps, because the
# clock gates and the tree have no delay in this simulation.
sources=()
for file in "$models"/stdcell/asap7sc7p5t_*.v "$models/stdcell/empty.v"; do
  [ -r "$file" ] || fail "missing cell model $file"
  for flavour in R L SL; do
    copy=$work/$(basename "$file" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" | awk -v output_delay=0.02 -f "$root/scripts/cell_model.awk" >"$copy"
    sources+=("$copy")
  done
done
macros=$(grep -ohE '^\s*fakeram\w+' "$netlist" | sort -u)
for macro in $macros; do
  [ -r "$models/$macro.v" ] || fail "missing macro model $models/$macro.v"
  awk -f "$root/scripts/cell_model.awk" "$models/$macro.v" >"$work/$macro.v"
  sources+=("$work/$macro.v")
done

# compile and run
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" "${sources[@]}" "$netlist" \
  "$root/scripts/scan_shift_tb.sv" 2>"$work/compile.log" || { grep -v warning "$work/compile.log" | head -20; fail "compile"; }
timeout "$seconds" vvp -n "$work/scan_shift.vvp" >"$work/run.log" 2>&1
status=$?
grep -E "^scan_shift:" "$work/run.log"
[ $status -ne 124 ] || fail "time-out after $seconds s"
[ $status -eq 0 ] || { tail -20 "$work/run.log"; fail "simulator exit status $status"; }
grep -q "^scan_shift: FAIL" "$work/run.log" && exit 1
grep -q "^scan_shift: PASS" "$work/run.log" || fail "no result line"
exit 0
