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

# final netlists and typical parasitics of every level
netlists=""
for level in $top $blocks; do
  [ -s "$signoff/$level/layout/final.v" ] || fail "cannot run: no $signoff/$level/layout/final.v: sign-off has not run on a routed $level yet"
  netlists="$netlists $signoff/$level/layout/final.v"
done
corner=""
for name in TC TT; do
  [ -s "$signoff/$top/parasitics/$name.spef" ] && corner=$name
done
[ -n "$corner" ] || fail "cannot run: no typical parasitics in $signoff/$top/parasitics"
for block in $blocks; do
  [ -s "$signoff/$block/parasitics/$corner.spef" ] || fail "cannot run: no $signoff/$block/parasitics/$corner.spef"
done

# bench files and functional constraints as sign-off reads them
[ -s "$design" ] || fail "cannot run: no $design"
[ -s "$config" ] || fail "cannot run: no $config"
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
sdc_files=$(python3 -c 'import sys, tomllib; print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["mode"][0]["sdc"]))' "$config")

# cell models
models=$("$root/scripts/liberty_models.sh" "$out/cells" $netlists) || fail "cannot run: no cell models, see $out/cells"

# activity window: dumped from its start, and the run ends with it
# Verilator dumps every scope whatever $dumpvars names, and stops with an internal error when the
# bench's own variables are traced, so the bench's files are left untraced.
echo '`verilator_config' >"$out/trace.vlt"
for file in $bench_files; do
  echo "tracing_off -file \"*$file\"" >>"$out/trace.vlt"
done
cat >"$out/window_dump.sv" <<'EOF'
`timescale 1ns/1ps
module window_dump;
  string file;
  longint from_ns;
  longint to_ns;
  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_from_ns=%d", from_ns)
        && $value$plusargs("dump_to_ns=%d", to_ns)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars;
      #((to_ns - from_ns) * 1ns);
      $display("WINDOW dumped %0d to %0d ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule
EOF

# workload bench on the netlists
(cd "$root" && timeout "$time_limit" verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --timescale 1ns/1ps -j "${CHECK_THREADS:-2}" --build-jobs "${CHECK_THREADS:-2}" -Mdir "$out/obj" -o bench \
  "$out/trace.vlt" rtl/erne_l1d_pkg.sv $netlists $models tb/models/fakeram_*.sv $bench_files \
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
    IDLE_CORNER=$corner IDLE_PLATFORM="$platform" IDLE_SDC="$sdc_files" IDLE_VCD="$out/$window.vcd" \
    IDLE_SCOPE="$bench_top/dut" IDLE_JSON="$out/$window.power.json" IDLE_WINDOW=$window \
    timeout "$time_limit" sta -no_init -no_splash -threads "${CHECK_THREADS:-2}" -exit "$root/scripts/idle_power.tcl") >"$out/$window.power.log" 2>&1 \
    || { grep '^idle_power' "$out/$window.power.log" || tail -5 "$out/$window.power.log"; fail "cannot run: no power for the $window window, see $out/$window.power.log"; }
  grep '^idle_power' "$out/$window.power.log"
  rm -f "$out/$window.vcd"
done

# standard-cell power of the idle window against the active one
python3 - "$out/idle.power.json" "$out/active.power.json" <<'EOF'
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
verdict = "PASS" if share <= 15 else "FAIL"
print(f"idle_power: {verdict} idle standard cells {idle:.3f} mW against {active:.3f} mW at full load ({share:.1f}%, limit 15%)")
sys.exit(verdict == "FAIL")
EOF
