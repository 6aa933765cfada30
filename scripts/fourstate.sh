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
if [ -n "$netlist" ]; then
  models=$("$root/scripts/cell_models.sh" "$out/cells") || fail "cannot run: no cell models"
  timeout "$time_limit" iverilog -g2012 -o "$out/$level.vvp" -s "$bench" "$rtl/erne_l1d_pkg.sv" $netlist $models \
      "$root"/tb/models/fakeram_*.sv "$root/tests/fourstate/$bench.sv" >"$out/$level.netlist.iverilog.log" 2>&1 \
    || { grep -m 20 'error' "$out/$level.netlist.iverilog.log" || true; fail "cannot run: icarus cannot read the netlist of $level, see $out/$level.netlist.iverilog.log"; }
  echo "fourstate: $level netlist read by icarus ($*)"
fi

# simulation
status=0
timeout "$time_limit" vvp -n "$out/$level.vvp" >"$log" 2>&1 || status=$?
grep '^FOURSTATE' "$log" | head -30 || true
[ $status -eq 0 ] || fail "cannot run: the simulation of $level ended with status $status, see $log"
verdict=$(grep -m 1 -E '^FOURSTATE (PASS|FAIL) ' "$log" || true)
[ -n "$verdict" ] || fail "cannot run: the simulation of $level gave no verdict, see $log"
source=rtl
[ -z "$netlist" ] || source=netlist
case $verdict in
  "FOURSTATE PASS "*) echo "fourstate: PASS $level $source: ${verdict#FOURSTATE PASS }" ;;
  *) fail "$level $source: ${verdict#FOURSTATE FAIL }, see $log" ;;
esac
