#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "idle_power: FAIL $*" >&2
  exit 1
}

[ $# -eq 2 ] || fail "cannot run: usage: idle_power.sh OUT_DIR SIGNOFF_DIR"
mkdir -p "$1"
out=$(cd "$1" && pwd)
signoff=$(cd "$2" 2>/dev/null && pwd) || fail "cannot run: no $2"

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
top=${IDLE_TOP:-erne_l1d}
blocks=${IDLE_BLOCKS-erne_l1d_part}
design=${IDLE_DESIGN:-$root/designs/$top.json}
config=${IDLE_CONFIG:-$root/signoff/$top.toml}
time_limit=${IDLE_TIME_LIMIT:-3600}
parasitics=${IDLE_PARASITICS:-extracted}

# final netlists and typical parasitics of every level
netlists=""
for level in $top $blocks; do
  [ -s "$signoff/$level/layout/final.v" ] || fail "cannot run: no $signoff/$level/layout/final.v: sign-off has not run on a routed $level yet"
  netlists="$netlists $signoff/$level/layout/final.v"
done

# IDLE_PARASITICS=none runs a synthesized netlist without wires to try the check out, and never passes.
corner=""
case $parasitics in
  extracted)
    for name in TC TT; do
      [ -s "$signoff/$top/parasitics/$name.spef" ] && corner=$name
    done
    [ -n "$corner" ] || fail "cannot run: no typical parasitics in $signoff/$top/parasitics"
    for block in $blocks; do
      [ -s "$signoff/$block/parasitics/$corner.spef" ] || fail "cannot run: no $signoff/$block/parasitics/$corner.spef"
    done
    ;;
  none)
    corner=TT
    ;;
  *)
    fail "cannot run: IDLE_PARASITICS is extracted or none, not $parasitics"
    ;;
esac

# bench files and functional constraints as sign-off reads them
[ -s "$design" ] || fail "cannot run: no $design"
[ -s "$config" ] || fail "cannot run: no $config"
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
sdc_files=$(python3 -c 'import sys, tomllib; print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["mode"][0]["sdc"]))' "$config")

# cell models
models=$("$root/scripts/liberty_models.sh" "$out/cells" $netlists) || fail "cannot run: no cell models, see $out/cells"

# activity window: dumped from its start, and the run ends with it
# Verilator stops with an internal error when the bench's variables are traced, and it traces no scope
# whose instance sits on an untraced line, the dut among them. So the bench is left untraced, and the
# dut becomes a wrapper around the top's netlist, renamed, whose instance is on a traced line.
netlist_top=${top}_netlist
sed "s/^module $top\b/module $netlist_top/" "$signoff/$top/layout/final.v" >"$out/netlist_top.v"
{
  awk -v top="$top" '$0 ~ "^module " top "[ (]" {on = 1} on {print} on && /\);[ \t]*$/ {exit}' "$signoff/$top/layout/final.v"
  sed -n "/^module $top\b/,/^endmodule/p" "$signoff/$top/layout/final.v" | grep -E '^\s*(input|output|inout)\b'
  echo "  $netlist_top u_netlist (.*);"
  echo "endmodule"
} >"$out/netlist_wrapper.v"
grep -q "^module $netlist_top\b" "$out/netlist_top.v" || fail "cannot run: no module $top in $signoff/$top/layout/final.v"
netlists_traced="$out/netlist_wrapper.v $out/netlist_top.v ${netlists#* $signoff/$top/layout/final.v}"

echo '`verilator_config' >"$out/trace.vlt"
echo "no_inline -module \"$top\"" >>"$out/trace.vlt"
echo "no_inline -module \"$netlist_top\"" >>"$out/trace.vlt"
for file in $bench_files; do
  echo "tracing_off -file \"*$file\"" >>"$out/trace.vlt"
done

# The cell models' own variables are left untraced to shorten the build. The rules go by name, so a
# net or instance of a netlist that is named like one of them would lose its activity too.
if grep -qwE '_[0-9]{1,3}_|IQ|IQN|IQNN' $netlists; then
  fail "cannot run: a netlist has a net or instance named like a cell model's own variable"
fi
for name in '_?_' '_??_' '_???_' IQ IQN IQNN; do
  echo "tracing_off -scope \"$bench_top.dut.*.$name\"" >>"$out/trace.vlt"
done

cat >"$out/window_dump.sv" <<'EOF'
`timescale 1ns/1ps
module window_dump;
  string file;
  longint from_ns;
  longint to_ns;
  bit dumping;
  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_from_ns=%d", from_ns)
        && $value$plusargs("dump_to_ns=%d", to_ns)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars;
      dumping = 1;
      #((to_ns - from_ns) * 1ns);
      $finish;
    end
  end

  // The bench can finish its run at the window's end itself, ahead of the finish above.
  final begin
    if (dumping && $time >= to_ns) begin
      $display("WINDOW dumped %0d to %0d ns", from_ns, to_ns);
    end
  end
endmodule
EOF

# workload bench on the netlists
# Optimization is off to shorten the build of the traced netlists, the longest step. Gate optimization
# is off as well, because with the netlists traced it leads to an internal error at the bench's clock tasks.
(cd "$root" && timeout "$time_limit" verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --timescale 1ns/1ps -fno-gate -j "${CHECK_THREADS:-2}" --build-jobs "${CHECK_THREADS:-2}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Mdir "$out/obj" -o bench \
  "$out/trace.vlt" rtl/erne_l1d_pkg.sv $netlists_traced $models tb/models/fakeram_*.sv $bench_files \
  "$out/window_dump.sv") >"$out/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$out/verilator.log" || true; fail "cannot run: the bench does not build on the netlists, see $out/verilator.log"; }

run() {
  local log=$1
  shift
  (cd "$root" && timeout "$time_limit" "$out/obj/bench" +test=workload +period_ns=1 "$@") >"$log" 2>&1 \
    || fail "cannot run: the workload run failed, see $log"
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9]*\)\$/\1/p" "$out/workload.log" | tail -1)
  [ -n "$value" ] || fail "cannot run: the workload run printed no FIGURE $1, see $out/workload.log"
  echo "$value"
}

run "$out/workload.log"
grep -q '^BENCH PASS' "$out/workload.log" && ! grep -q 'BENCH FAIL' "$out/workload.log" \
  || fail "cannot run: the workload run did not pass on the netlists, see $out/workload.log"

# power of each window
for window in active idle; do
  start=$(figure ${window}_start_ns)
  end=$(figure ${window}_end_ns)
  [ "$end" -gt "$start" ] || fail "cannot run: empty $window window ($start to $end ns)"
  run "$out/$window.log" +dump_file="$out/$window.vcd" +dump_from_ns="$start" +dump_to_ns="$end"
  grep -q '^WINDOW dumped' "$out/$window.log" || fail "cannot run: no $window activity dumped, see $out/$window.log"
  (cd "$root" && IDLE_NETLISTS="$netlists" IDLE_SIGNOFF="$signoff" IDLE_TOP="$top" IDLE_BLOCKS="$blocks" \
    IDLE_CORNER=$corner IDLE_PARASITICS=$parasitics IDLE_PLATFORM="$platform" IDLE_SDC="$sdc_files" IDLE_VCD="$out/$window.vcd" \
    IDLE_SCOPE="$bench_top/dut/u_netlist" IDLE_JSON="$out/$window.power.json" IDLE_WINDOW=$window IDLE_UNANNOTATED="$out/$window.unannotated.txt" \
    timeout "$time_limit" sta -no_init -no_splash -threads "${CHECK_THREADS:-2}" -exit "$root/scripts/idle_power.tcl") >"$out/$window.power.log" 2>&1 \
    || { grep '^idle_power' "$out/$window.power.log" || tail -5 "$out/$window.power.log"; fail "cannot run: no power for the $window window, see $out/$window.power.log"; }
  grep '^idle_power' "$out/$window.power.log"
  rm -f "$out/$window.vcd"
done

# standard-cell power of the idle window against the active one
python3 - "$out/idle.power.json" "$out/active.power.json" "$parasitics" <<'EOF'
import json
import sys

def cells_mw(path):
    try:
        groups = json.load(open(path))
        return 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
    except (OSError, ValueError, KeyError) as error:
        print(f"idle_power: FAIL cannot run: {path}: {error}")
        sys.exit(1)

idle, active = cells_mw(sys.argv[1]), cells_mw(sys.argv[2])
if active <= 0:
    print(f"idle_power: FAIL cannot run: no standard-cell power at full load ({active} mW)")
    sys.exit(1)
share = 100 * idle / active
figures = f"idle standard cells {idle:.3f} mW against {active:.3f} mW at full load ({share:.1f}%, limit 15%)"
if sys.argv[3] != "extracted":
    print(f"idle_power: FAIL cannot run: no parasitics, {figures}")
    sys.exit(1)
verdict = "PASS" if share <= 15 else "FAIL"
print(f"idle_power: {verdict} {figures}")
sys.exit(verdict == "FAIL")
EOF
