#!/usr/bin/env bash
# ============================================================================
# crossing_race.sh  clk_rx launches at divided-clock rises in RTL
# ============================================================================
set -euo pipefail

usage="usage: crossing_race.sh --rtl | --self-test [EYEMON.sv RXDSP.sv]"
root=$(cd "$(dirname "$0")/.." && pwd)
build=${OWNCHECKS_BUILD:-$root/build/ownchecks}
sim_timeout=${SIM_TIMEOUT:-2400}

fail() { echo "crossing_race: FAIL, $*"; exit 1; }

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"
}

memory_models() {
  python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if "/models/" in f))' "$root/design.json"
}

# ----------------------------------------------------------------------------
# Crossings of the design
# ----------------------------------------------------------------------------
# Yosys elaborates the RTL with the kit cells and memory macros as black
# boxes. The macros are listed by their ports only, so that their inputs
# count as capture pins on the macro's clock.
black_boxes() {
  cat <<'V'
(* blackbox *) module BUFx4f_ASAP7_75t_L (input A, output Y); endmodule
(* blackbox *) module INVx2_ASAP7_75t_L (input A, output Y); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in,
  input [31:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
V
}

list_crossings() {
  local work=$1
  shift
  black_boxes > "$work/black_boxes.v"
  yosys -q -l "$work/yosys.log" -p "read_verilog $work/black_boxes.v; read_slang --top rxdsp $*; \
    proc; flatten; opt_clean; write_json $work/design.json" > /dev/null 2>&1 \
    || { grep -i error "$work/yosys.log" | head -10; fail "yosys could not elaborate the RTL in $work"; }
  python3 "$root/tests/crossing/crossing_list.py" "$work/design.json" "$work/crossings.txt" \
    "$work/crossing_sizes.svh" "$work/crossing_monitors.svh" || fail "crossing list in $work"
}

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
run_rtl() {
  local name=$1
  local work=$build/crossing_race/$name
  mkdir -p "$work" "$build/cells"
  local files=()
  local file
  for file in $(design_files); do
    files+=("${RTL_OVERRIDE[$file]:-$root/$file}")
  done
  for file in "${files[@]}"; do
    [ -s "$file" ] || fail "$file is missing or empty"
  done
  list_crossings "$work" "${files[@]}"

  local models=()
  for file in $(memory_models); do
    models+=("$root/$file")
  done
  "$root/scripts/asap7_models.sh" "$build/cells/asap7_cells.v" > /dev/null || fail "cell models not built"

  local start=$SECONDS
  iverilog -g2012 -o "$work/crossing_race.vvp" -s crossing_race_tb -I "$work" \
    "$root/tests/crossing/crossing_race_tb.sv" "${files[@]}" "${models[@]}" "$build/cells/asap7_cells.v" \
    > "$work/compile.log" 2>&1 || { grep -v 'sorry:' "$work/compile.log" | head -20; fail "compile in $work"; }

  local status=0
  timeout "$sim_timeout" vvp -n "$work/crossing_race.vvp" > "$work/sim.log" 2>&1 || status=$?
  grep -E '^(crossing|clk_div)' "$work/sim.log" || true
  grep -m 40 '^race' "$work/sim.log" || true
  echo "crossing_race: $(grep -c '^race' "$work/sim.log" || true) race lines in $work/sim.log"
  echo "crossing_race: $work, $((SECONDS - start)) s"
  [ $status -ne 124 ] || fail "simulation timed out after $sim_timeout s"
  [ $status -eq 0 ] || fail "simulation exit status $status"
  [ "$(grep -c '^crossing_race: PASS' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The eye monitor's clk_div4 registers take the result toggle and totals
# straight from the clk_rx registers that change at any edge, as they did
# before the held copies. The test must fail on exactly those crossings.
# Given an eye monitor and top of their own (an earlier revision), those
# are used instead of the edited copy.
self_test() {
  local work=$build/crossing_race/self_test
  mkdir -p "$work"
  if [ $# -eq 2 ]; then
    cp "$1" "$work/eyemon_bad.sv"
    cp "$2" "$work/rxdsp_bad.sv"
    RTL_OVERRIDE[rtl/rxdsp.sv]=$work/rxdsp_bad.sv
  else
    python3 - "$root/rtl/eyemon.sv" "$work/eyemon_bad.sv" <<'PY' || fail "self-test: held copies not found in rtl/eyemon.sv"
import sys
text = open(sys.argv[1]).read()
for name in ("result_toggle", "upper_total", "lower_total"):
    line = f"_div4 <= {name}_held;"
    if text.count(line) != 1:
        sys.exit(1)
    text = text.replace(line, f"_div4 <= {name};")
open(sys.argv[2], "w").write(text)
PY
  fi
  RTL_OVERRIDE[rtl/eyemon.sv]=$work/eyemon_bad.sv
  if ( build=$work/run; run_rtl bad ) > "$work/run.log" 2>&1; then
    cat "$work/run.log"
    fail "self-test: the eye monitor without held copies passed"
  fi
  local sim=$work/run/crossing_race/bad/sim.log
  [ -s "$sim" ] || { cat "$work/run.log"; fail "self-test: no simulation log"; }
  local name
  for name in result_toggle upper_total lower_total; do
    grep -qE "^clk_div4 u_eyemon\.${name}_div4 <- u_eyemon\.${name} +[0-9]+ +[0-9]+ +[0-9]+ +[1-9][0-9]* +[0-9]+ +FAIL$" \
      "$sim" || { cat "$work/run.log"; fail "self-test: no race in operation reported from u_eyemon.$name"; }
  done
  grep -E "^clk_div4 u_eyemon\.(result_toggle|upper_total|lower_total)_div4 <-" "$sim"
  grep -m 3 '^race: u_eyemon.*reset request 0' "$sim"
  echo "crossing_race: self-test PASS, the eye monitor without held copies fails"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
declare -A RTL_OVERRIDE=()
case "${1:-}" in
  --rtl)
    [ $# -eq 1 ] || fail "$usage"
    run_rtl rtl
    echo "crossing_race: PASS"
    ;;
  --self-test)
    [ $# -eq 1 ] || [ $# -eq 3 ] || fail "$usage"
    shift
    self_test "$@"
    ;;
  *)
    fail "$usage"
    ;;
esac
