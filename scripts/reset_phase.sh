#!/usr/bin/env bash
# ============================================================================
# reset_phase.sh  Divided clock release phase after every reset
# ============================================================================
set -euo pipefail

usage="usage: reset_phase.sh --rtl | --netlist NETLIST | --self-test"
root=$(cd "$(dirname "$0")/.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}
sim_timeout=${SIM_TIMEOUT:-1200}

fail() { echo "reset_phase: FAIL, $*"; exit 1; }

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$root/design.json" files
}

memory_models() {
  python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if "/models/" in f))' "$root/design.json"
}

# ----------------------------------------------------------------------------
# Compile and run one design
# ----------------------------------------------------------------------------
# $1 work folder, $2 cell models, then plusargs, --, and the design sources.
# probes.svh must be in the folder.
simulate() {
  local work=$1
  local cells=$2
  shift 2
  local plusargs=()
  while [ "$1" != "--" ]; do
    plusargs+=("$1")
    shift
  done
  shift
  local sources=("$@")
  local model
  for model in $(memory_models); do
    sources+=("$root/$model")
  done
  for model in "${sources[@]}"; do
    [ -s "$model" ] || fail "$model is missing or empty"
  done

  local start=$SECONDS
  iverilog -g2012 -o "$work/reset_phase.vvp" -s reset_phase_tb -I "$work" \
    "$root/tests/reset/reset_phase_tb.sv" "${sources[@]}" "$cells" \
    > "$work/compile.log" 2>&1 || { grep -v 'sorry:' "$work/compile.log" | head -20; fail "compile in $work"; }

  local status=0
  timeout "$sim_timeout" vvp -n "$work/reset_phase.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
  grep -v '^record|' "$work/sim.log" | grep -E '^(reset|rst_n|power|presetn|both)' || true
  echo "reset_phase: $work, $((SECONDS - start)) s"
  [ $status -ne 124 ] || fail "simulation timed out after $sim_timeout s"
  [ $status -eq 0 ] || fail "simulation exit status $status"
  [ "$(grep -c '^reset_phase: PASS' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# The sequencer's APB inputs are probed where DRAIN reads them: the slave's
# blocked flag after its synchronizer, and the request and acknowledge as
# registered on clk_rx.
rtl_probes() {
  cat <<'SV'
assign div2_clock    = dut.u_clkrst.clk_div2;
assign div4_clock    = dut.u_clkrst.clk_div4;
assign slave_blocked = dut.u_clkrst.blocked_rx;
assign request_seen  = dut.u_clkrst.request_seen_q;
assign ack_seen      = dut.u_clkrst.ack_seen_q;
SV
}

# Random start of the clock and reset unit: each of its registers is forced
# to a random value at time zero and released before the first edge.
clkrst_registers="div2_q div4_q rx_cycle reset_q reset_q2 state_q count_q request_q request_seen_q ack_seen_q
  rst_div2 rst_div4 u_rst_sync.stage1_q u_rst_sync.stage2_q u_blocked_sync.stage1_q u_blocked_sync.stage2_q
  u_presetn_sync.stage1_q u_presetn_sync.stage2_q u_presetn_div4_sync.stage1_q u_presetn_div4_sync.stage2_q
  u_core_reset_sync.stage1_q u_core_reset_sync.stage2_q"

random_start() {
  python3 - "$1" $clkrst_registers <<'PY'
import random, sys
draw = random.Random(int(sys.argv[1]))
registers = sys.argv[2:]
print("initial begin : random_start")
for register in registers:
    print(f"  force dut.u_clkrst.{register} = 32'h{draw.getrandbits(32):08x};")
print("  #(0.1);")
for register in registers:
    print(f"  release dut.u_clkrst.{register};")
print("end")
PY
}

# $1 run name, $2 random start seed or empty, then plusargs
run_rtl() {
  local name=$1
  local seed=$2
  shift 2
  local work=$build/reset_phase/$name
  mkdir -p "$work"
  rtl_probes > "$work/probes.svh"
  [ -z "$seed" ] || random_start "$seed" >> "$work/probes.svh"
  local files=()
  local file
  for file in $(design_files); do
    files+=("${RTL_OVERRIDE[$file]:-$root/$file}")
  done
  "$root/scripts/asap7_models.sh" "$build/cells/asap7_cells.v" > /dev/null || fail "cell models not built"
  simulate "$work" "$build/cells/asap7_cells.v" "$@" -- "${files[@]}"
}

# Every reset from an unknown start, then power-on from four random ones
rtl_runs() {
  run_rtl rtl ""
  local seed
  for seed in 1 2 3 4; do
    run_rtl "rtl_random_$seed" "$seed" +power_on_only
  done
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Output net of a root buffer, or the QN net of a flop found by its base
# name. Synthesis may name a synchronizer's last stage q.
netlist_net() {
  python3 - "$1" "$2" "$3" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
kind, name = sys.argv[2], sys.argv[3]
if kind == "buffer":
    pattern, pin_name = re.escape("\\" + name) + r"\s", "Y"
else:
    pattern, pin_name = re.escape("\\" + name) + r"(?:\$\S*)?\s", "QN"
match = re.search(r"\S+\s+" + pattern + r"\s*\((.*?)\);", text, flags=re.S)
if not match:
    sys.exit(f"reset_phase: no instance {name}")
pin = re.search(r"\." + pin_name + r"\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(1))
if not pin:
    sys.exit(f"reset_phase: {name} has no {pin_name} connection")
print(pin.group(1))
PY
}

# $1 netlist, $2 run name, $3 empty for unknown flops at power-up or
# _random for random ones
run_netlist() {
  local netlist=$1
  local name=$2
  local power_up=$3
  local work=$build/reset_phase/$name
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  mkdir -p "$work"
  local net
  : > "$work/probes.svh"
  net=$(netlist_net "$netlist" buffer u_clkrst.u_div2_root.u_buf) || fail "clk_div2 root not found in $netlist"
  echo "assign div2_clock = dut.$net;" >> "$work/probes.svh"
  net=$(netlist_net "$netlist" buffer u_clkrst.u_div4_root.u_buf) || fail "clk_div4 root not found in $netlist"
  echo "assign div4_clock = dut.$net;" >> "$work/probes.svh"
  net=$(netlist_net "$netlist" flop u_clkrst.u_blocked_sync.stage2_q 2> /dev/null ||
        netlist_net "$netlist" flop u_clkrst.u_blocked_sync.q) || fail "blocked synchronizer not found in $netlist"
  echo "assign slave_blocked = ~dut.$net;" >> "$work/probes.svh"
  net=$(netlist_net "$netlist" flop u_clkrst.request_seen_q) || fail "request_seen_q not found in $netlist"
  echo "assign request_seen = ~dut.$net;" >> "$work/probes.svh"
  net=$(netlist_net "$netlist" flop u_clkrst.ack_seen_q) || fail "ack_seen_q not found in $netlist"
  echo "assign ack_seen = ~dut.$net;" >> "$work/probes.svh"
  cat "$work/probes.svh"
  local cells=$build/cells/asap7_cells$power_up.v
  "$root/scripts/asap7_models.sh" ${power_up:+--random-power-up} "$cells" > /dev/null || fail "cell models not built"
  simulate "$work" "$cells" -- "$netlist"
}

# Flops start unknown in one run and at random values, as silicon does, in
# the other
netlist_runs() {
  local netlist=$1
  local stem
  stem=$(basename "$netlist" .v)
  run_netlist "$netlist" "$stem" ""
  run_netlist "$netlist" "${stem}_random" _random
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Two broken dividers, each of which must fail for its own reason. With
# clk_div4 toggling where clk_div2 is high the divider is a plain counter,
# whose clk_div4 rises on a clk_div2 falling edge. Without the step into D
# the divider keeps its phase through the release, so HOLD and the first
# rise move off edge 0 for three release phases in four.
self_test() {
  local work=$build/reset_phase/self_test
  mkdir -p "$work"
  python3 - "$root/rtl/clkrst.sv" "$work" <<'PY' || fail "self-test: divider lines not found in rtl/clkrst.sv"
import sys
text = open(sys.argv[1]).read()
toggle = "div4_q <= div2_q ? div4_q : ~div4_q;"
step = "    end else if (rephase) begin\n      div2_q <= 1'b0;\n      div4_q <= div2_q & div4_q;\n"
cycle = "    end else if (rephase) begin\n      rx_cycle <= {~(div2_q & div4_q), 1'b1};\n"
for line in (toggle, step, cycle):
    if text.count(line) != 1:
        sys.exit(1)
open(sys.argv[2] + "/clkrst_counter.sv", "w").write(text.replace(toggle, "div4_q <= div2_q ? ~div4_q : div4_q;"))
open(sys.argv[2] + "/clkrst_no_step.sv", "w").write(text.replace(step, "").replace(cycle, ""))
PY
  local bad reason
  for bad in "counter:clocks rise at different edges" "no_step:rise not at the expected edge"; do
    reason=${bad#*:}
    bad=${bad%%:*}
    RTL_OVERRIDE[rtl/clkrst.sv]=$work/clkrst_$bad.sv
    if ( build=$work/$bad; mkdir -p "$build/cells"; run_rtl rtl "" ) > "$work/$bad.log" 2>&1; then
      cat "$work/$bad.log"
      fail "self-test: the divider $bad passed"
    fi
    grep -q "FAIL, $reason" "$work/$bad.log" ||
      { cat "$work/$bad.log"; fail "self-test: the divider $bad failed, but not with '$reason'"; }
    grep -m 3 "FAIL, $reason" "$work/$bad.log"
    echo "reset_phase: self-test, the divider $bad fails"
  done
  echo "reset_phase: self-test PASS, both broken dividers fail"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
declare -A RTL_OVERRIDE=()
case "${1:-}" in
  --rtl)
    [ $# -eq 1 ] || fail "$usage"
    rtl_runs
    echo "reset_phase: PASS"
    ;;
  --netlist)
    [ $# -eq 2 ] || fail "$usage"
    netlist_runs "$2"
    echo "reset_phase: PASS"
    ;;
  --self-test)
    [ $# -eq 1 ] || fail "$usage"
    self_test
    ;;
  *)
    fail "$usage"
    ;;
esac
