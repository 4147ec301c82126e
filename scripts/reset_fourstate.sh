#!/usr/bin/env bash
# ============================================================================
# reset_fourstate.sh  Four-state reset simulation in Icarus
# ============================================================================
set -euo pipefail

usage="usage: reset_fourstate.sh --rtl | --netlist NETLIST | --self-test"
root=$(cd "$(dirname "$0")/.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}
sim_timeout=${SIM_TIMEOUT:-1200}

fail() { echo "reset_fourstate: FAIL, $*"; exit 1; }

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"
}

memory_models() {
  python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if "/models/" in f))' "$root/design.json"
}

# ----------------------------------------------------------------------------
# Compile and run one design
# ----------------------------------------------------------------------------
simulate() {
  local work=$1
  shift
  local sources=("$@")
  local model
  for model in $(memory_models); do
    sources+=("$root/$model")
  done
  for model in "${sources[@]}"; do
    [ -s "$model" ] || fail "$model is missing or empty"
  done
  "$root/scripts/asap7_models.sh" "$build/cells/asap7_cells.v" > /dev/null || fail "cell models not built"

  local start=$SECONDS
  iverilog -g2012 -o "$work/reset_fourstate.vvp" -s reset_fourstate_tb \
    "$root/tests/reset/reset_fourstate_tb.sv" "${sources[@]}" "$build/cells/asap7_cells.v" \
    > "$work/compile.log" 2>&1 || { grep -v 'sorry:' "$work/compile.log" | head -20; fail "compile in $work"; }

  local status=0
  timeout "$sim_timeout" vvp -n "$work/reset_fourstate.vvp" > "$work/sim.log" 2>&1 || status=$?
  grep -E '^reset_fourstate|^output|^[a-z_]+ +-?[0-9]+ ' "$work/sim.log" || true
  echo "reset_fourstate: $work, $((SECONDS - start)) s"
  [ $status -ne 124 ] || fail "simulation timed out after $sim_timeout s"
  [ $status -eq 0 ] || fail "simulation exit status $status"
  [ "$(grep -c '^reset_fourstate: PASS' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"
}

# ----------------------------------------------------------------------------
# RTL, netlist and broken divider
# ----------------------------------------------------------------------------
run_rtl() {
  local work=$build/reset_fourstate/rtl
  mkdir -p "$work"
  local files=()
  local file
  for file in $(design_files); do
    files+=("${RTL_OVERRIDE[$file]:-$root/$file}")
  done
  simulate "$work" "${files[@]}"
}

run_netlist() {
  local netlist=$1
  local work=$build/reset_fourstate/$(basename "$netlist" .v)
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  mkdir -p "$work"
  simulate "$work" "$netlist"
}

# Self-test: two broken copies of the clock and reset unit, each of which
# must fail with its own unknown output. A divider that neither HOLD nor the
# release clears keeps its power-up X on fe_clk and fr_clk. A sequencer that
# the reset neither sets nor clears keeps its power-up X in the reset
# request, and so on mac_ann_ready.
self_test() {
  local work=$build/reset_fourstate/self_test
  mkdir -p "$work"
  python3 - "$root/rtl/clkrst.sv" "$work" <<'PY' || fail "self-test: clkrst.sv lines to break not found"
import sys
text = open(sys.argv[1]).read()
cleared = ("    if (hold) begin\n      div2_q <= 1'b0;\n      div4_q <= 1'b0;\n"
           "    end else if (rephase) begin\n      div2_q <= 1'b0;\n      div4_q <= div2_q & div4_q;\n"
           "    end else begin\n")
state = "    if (reset_asserted) begin\n      state_next = DRAIN;\n"
count = "    if (reset_asserted || state_next != state_q) begin\n"
for line in (cleared, state, count):
    if text.count(line) != 1:
        sys.exit(1)
open(sys.argv[2] + "/clkrst_divider_free.sv", "w").write(text.replace(cleared, "    begin\n"))
unset = text.replace(state, state.replace("reset_asserted", "1'b0"))
unset = unset.replace(count, count.replace("reset_asserted || ", ""))
open(sys.argv[2] + "/clkrst_sequencer_unset.sv", "w").write(unset)
PY
  local bad output
  for bad in divider_free:fe_clk sequencer_unset:mac_ann_ready; do
    output=${bad#*:}
    bad=${bad%%:*}
    RTL_OVERRIDE[rtl/clkrst.sv]=$work/clkrst_$bad.sv
    if ( build=$work/$bad; mkdir -p "$build/cells"; run_rtl ) > "$work/$bad.log" 2>&1; then
      cat "$work/$bad.log"
      fail "self-test: the copy $bad passed"
    fi
    grep -q "^reset_fourstate: $output unknown at edge" "$work/$bad.log" \
      || { cat "$work/$bad.log"; fail "self-test: the copy $bad failed without $output unknown"; }
    grep -m 3 'unknown at\|FAIL,' "$work/$bad.log"
    echo "reset_fourstate: self-test, the copy $bad fails"
  done
  echo "reset_fourstate: self-test PASS, both broken copies fail"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
declare -A RTL_OVERRIDE=()
case "${1:-}" in
  --rtl)
    [ $# -eq 1 ] || fail "$usage"
    run_rtl
    echo "reset_fourstate: PASS"
    ;;
  --netlist)
    [ $# -eq 2 ] || fail "$usage"
    run_netlist "$2"
    echo "reset_fourstate: PASS"
    ;;
  --self-test)
    [ $# -eq 1 ] || fail "$usage"
    self_test
    ;;
  *)
    fail "$usage"
    ;;
esac
