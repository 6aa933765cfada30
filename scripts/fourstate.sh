#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "fourstate: FAIL $*" >&2
  exit 1
}

[ $# -ge 3 ] || fail "cannot run: usage: fourstate.sh LEVEL OUT_DIR RTL_DIR [NETLIST...]"
level=$1
out=$2
rtl=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
time_limit=${FOURSTATE_TIME_LIMIT:-1800}

case $level in
  erne_l1d_part) bench=fourstate_part_tb ;;
  erne_l1d) bench=fourstate_tb ;;
  *) fail "cannot run: unknown level $level" ;;
esac
mkdir -p "$out"
log=$out/$level.fourstate.log

# rtl of the level, package first
rtl_files() {
  local dir=$1
  echo "$dir/erne_l1d_pkg.sv"
  if [ "$level" = erne_l1d_part ]; then
    ls "$dir"/clock_gate.sv "$dir"/sram_256x64.sv "$dir"/part_*.sv "$dir"/erne_l1d_part.sv
  else
    ls "$dir"/*.sv | grep -v '/erne_l1d_pkg\.sv$'
  fi
}

# the rtl, or the synthesized netlists where icarus cannot read it
netlist=""
[ -f "$rtl/erne_l1d_pkg.sv" ] || fail "cannot run: missing $rtl/erne_l1d_pkg.sv"
files=$(rtl_files "$rtl")
if iverilog -g2012 -o "$out/$level.vvp" -s "$bench" $files "$root"/tb/models/*.sv \
    "$root/tests/fourstate/$bench.sv" >"$out/$level.iverilog.log" 2>&1; then
  echo "fourstate: $level rtl read by icarus"
else
  echo "fourstate: icarus cannot read the rtl of $level ($(grep -c ': error:' "$out/$level.iverilog.log") errors), first:"
  grep -m 3 ': error:' "$out/$level.iverilog.log" || true
  [ $# -gt 0 ] || fail "cannot run: icarus cannot read the rtl of $level, and no synthesized netlist is given"
  # Yosys writes a black box's instances with the RTL's local parameters as overrides, which the
  # block's own netlist does not declare, so every override is dropped from the copies simulated.
  index=0
  for file in "$@"; do
    [ -s "$file" ] || fail "cannot run: missing netlist $file"
    index=$((index + 1))
    copy=$out/$level.netlist$index.v
    perl -0pe 's/(\n\s*\\?[A-Za-z_][\w\$]*) #\((\s*\.\w+\([^()]*\),?)+\s*\)/$1/g' "$file" >"$copy"
    netlist="$netlist $copy"
  done
fi

# netlist with cell and macro models
compile_netlist() {
  local models=$1
  local vvp=$2
  local compile_log=$3
  timeout "$time_limit" iverilog -g2012 -o "$vvp" -s "$bench" "$rtl/erne_l1d_pkg.sv" $netlist $models \
      "$root"/tb/models/fakeram_*.sv "$root/tests/fourstate/$bench.sv" >"$compile_log" 2>&1 \
    || { grep -m 20 'error' "$compile_log" || true; fail "cannot run: icarus cannot read the netlist of $level, see $compile_log"; }
}

if [ -n "$netlist" ]; then
  models=$("$root/scripts/cell_models.sh" "$out/cells") || fail "cannot run: no cell models"
  compile_netlist "$models" "$out/$level.vvp" "$out/$level.netlist.iverilog.log"
  echo "fourstate: $level netlist read by icarus ($*)"
fi

# simulation
simulate() {
  local vvp=$1
  local run_log=$2
  local status=0
  timeout "$time_limit" vvp -n "$vvp" >"$run_log" 2>&1 || status=$?
  [ $status -eq 0 ] || fail "cannot run: the simulation of $level ended with status $status, see $run_log"
  verdict=$(grep -m 1 -E '^FOURSTATE (PASS|FAIL) ' "$run_log" || true)
  [ -n "$verdict" ] || fail "cannot run: the simulation of $level gave no verdict, see $run_log"
}

simulate "$out/$level.vvp" "$log"
grep '^FOURSTATE' "$log" | head -30 || true
source=rtl
[ -z "$netlist" ] || source=netlist
case $verdict in
  "FOURSTATE PASS "*)
    echo "fourstate: PASS $level $source: ${verdict#FOURSTATE PASS }"
    exit 0
    ;;
esac
[ -n "$netlist" ] || fail "$level rtl: ${verdict#FOURSTATE FAIL }, see $log"

# netlist again with known start values
# The cell models give an unknown for x & ~x. A register without reset that reaches one gate both directly and
# inverted can thus make a control output unknown in the netlist while the RTL keeps it known. A netlist with
# unknown samples is simulated again with every flop and latch starting at 0 and then at 1. It passes only if
# neither run has an unknown sample and both give the same outputs in every cycle, so a missing reset still fails
# wherever the two start values lead to different outputs.
unknown=$(echo "$verdict" | sed -n 's/^FOURSTATE FAIL \([0-9]*\) unknown samples.*/\1/p')
[ "${unknown:-0}" -gt 0 ] || fail "$level netlist: ${verdict#FOURSTATE FAIL }, see $log"
four_state=${verdict#FOURSTATE FAIL }
for start in 0 1; do
  models=$("$root/scripts/cell_models.sh" "$out/cells_start$start" $start) || fail "cannot run: no cell models"
  compile_netlist "$models" "$out/$level.start$start.vvp" "$out/$level.start$start.iverilog.log"
  simulate "$out/$level.start$start.vvp" "$out/$level.start$start.log"
  echo "fourstate: $level netlist, every register starting at $start: ${verdict#FOURSTATE }"
  case $verdict in
    "FOURSTATE PASS "*) ;;
    *) fail "$level netlist: $four_state; with every register starting at $start: ${verdict#FOURSTATE FAIL }, see $out/$level.start$start.log" ;;
  esac
  grep '^TRACE ' "$out/$level.start$start.log" >"$out/$level.start$start.trace" || true
  [ -s "$out/$level.start$start.trace" ] || fail "cannot run: no output trace in $out/$level.start$start.log"
done
if ! cmp -s "$out/$level.start0.trace" "$out/$level.start1.trace"; then
  cycle=$(cmp "$out/$level.start0.trace" "$out/$level.start1.trace" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
  fail "$level netlist: $four_state; the outputs with every register starting at 0 and at 1 differ from cycle ${cycle:-?} after reset, see $out/$level.start0.trace"
fi
echo "fourstate: PASS $level netlist: ${verdict#FOURSTATE PASS }; the four-state run had $four_state, and the runs from 0 and from 1 agree"
