#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
design=${1:-$root/build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb}
vcd=${2:-}
work=${IDLE_POWER_DIR:-$root/build/idle_power}
scope=${IDLE_POWER_SCOPE:-idle_power_tb/dut}
window=${IDLE_POWER_WINDOW:-512}
corners=${IDLE_POWER_CORNERS:-SS TT}
seconds=${IDLE_POWER_SECONDS:-3600}
threads=${NUM_CORES:-3}
models=$flow_home/platforms/asap7/verilog
libraries=$flow_home/platforms/asap7/lib/NLDM

# A pin left out of the window gets the default input activity, so nearly every cell pin must be in it.
minimum_annotated=98.0

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

for tool in iverilog vvp timeout openroad; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -r "$design" ] || fail "no database $design"
[[ "$design" == *.odb ]] || fail "$design is not an .odb database"
for helper in idle_power_tb.sv idle_power.tcl cell_model.awk; do
  [ -r "$root/scripts/$helper" ] || fail "no scripts/$helper"
done
[ -r "$root/constraints/sucrose_mfnr_func.sdc" ] || fail "no constraints/sucrose_mfnr_func.sdc"
[ -r "$flow_home/platforms/asap7/rcx_patterns.rules" ] || fail "no RCX rules under $flow_home"
mkdir -p "$work" || fail "can't create $work"

if [ -z "$vcd" ]; then
  vcd=$work/idle.vcd
  rm -f "$vcd"

  # netlist without the physical-only cells
  cat >"$work/write_netlist.tcl" <<'EOF'
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
EOF
  DATABASE=$design NETLIST=$work/netlist_full.v openroad -no_init -no_splash -exit -threads 1 \
    "$work/write_netlist.tcl" >"$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; fail "can't write a netlist from $design"; }
  grep -vE '^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$work/netlist_full.v" >"$work/netlist.v"
  rm -f "$work/netlist_full.v"

  # run-time model copies
  # The kit models are RVT only, so each flavour gets a renamed copy. Register outputs get 20 ps, because the
  # clock gates and the tree have no delay in this simulation.
  sources=()
  for file in "$models"/stdcell/asap7sc7p5t_*.v; do
    for flavour in R L SL; do
      copy=$work/$(basename "$file" .v)_$flavour.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" | awk -v output_delay=0.02 -f "$root/scripts/cell_model.awk" >"$copy"
      sources+=("$copy")
    done
  done
  for macro in $(grep -ohE '^\s*fakeram\w+' "$work/netlist.v" | sort -u); do
    [ -r "$models/$macro.v" ] || fail "missing macro model $models/$macro.v"
    awk -f "$root/scripts/cell_model.awk" "$models/$macro.v" >"$work/$macro.v"
    sources+=("$work/$macro.v")
  done

  # compile and run
  iverilog -g2012 -o "$work/idle_power.vvp" -s idle_power_tb "${sources[@]}" "$work/netlist.v" \
    "$root/scripts/idle_power_tb.sv" 2>"$work/compile.log" || { grep -v warning "$work/compile.log" | head -20; fail "compile"; }
  timeout "$seconds" vvp -n "$work/idle_power.vvp" +vcd="$vcd" +window="$window" >"$work/simulation.log" 2>&1
  status=$?
  grep -E "^idle_power:" "$work/simulation.log"
  [ $status -ne 124 ] || fail "simulation time-out after $seconds s"
  [ $status -eq 0 ] || { tail -20 "$work/simulation.log"; fail "simulator exit status $status"; }
  grep -q "^idle_power: FAIL" "$work/simulation.log" && exit 1
  grep -q "^idle_power: simulation done" "$work/simulation.log" || fail "the simulation did not finish"
fi
[ -s "$vcd" ] || fail "no VCD $vcd"

# power, one session a corner
for corner in $corners; do
  liberty=()
  for family in AO INVBUF OA SEQ SIMPLE; do
    for vt in RVT LVT SLVT; do
      file=$(ls "$libraries"/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib* 2>/dev/null | head -1)
      [ -n "$file" ] || fail "no $family $vt Liberty at $corner in $libraries"
      liberty+=("$file")
    done
  done
  liberty+=("$libraries/fakeram_256x128.lib" "$libraries/fakeram_256x64.lib")

  DATABASE=$design VCD=$vcd VCD_SCOPE=$scope CORNER=$corner LIBERTY="${liberty[*]}" \
    RCX_RULES=$flow_home/platforms/asap7/rcx_patterns.rules SDC=$root/constraints/sucrose_mfnr_func.sdc \
    WORK=$work MINIMUM_ANNOTATED=$minimum_annotated \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/idle_power.tcl" >"$work/power_$corner.log" 2>&1
  status=$?
  grep -E "^idle_power:|^  (not annotated|open)" "$work/power_$corner.log"
  [ $status -eq 0 ] || { grep -q "^idle_power: FAIL" "$work/power_$corner.log" || tail -5 "$work/power_$corner.log"; fail "$corner"; }
  grep -q "^idle_power: PASS $corner" "$work/power_$corner.log" || fail "$corner: no result line"
done
echo "idle_power: PASS $corners"
