#!/usr/bin/env bash
set -euo pipefail

# Writes two-state models of the kit's cells, from their typical Liberty, and of the clock gates
# that NETLIST uses into OUT_DIR, and prints their paths.
out=$1
shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

libraries=""
for flavor in RVT LVT SLVT; do
  for part in AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz OA_${flavor}_TT_nldm_211120.lib.gz \
      SEQ_${flavor}_TT_nldm_220123.lib SIMPLE_${flavor}_TT_nldm_211120.lib.gz; do
    libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$part"
  done
done
yosys -q -l "$out/cells.log" -p "$(for lib in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) write_verilog -noattr $out/cells.v" >&2

# Flops that store their data inverted are turned round, so that the simulator's start of all zeros
# is a start of all zeros at Q, as in the rtl and in sign-off's own netlist simulation.
sed -i -e 's/\bIQN <= \([^;]*\);/IQN <= ~(\1);/' -e 's/^\(\s*\)assign QN = IQN;$/\1assign QN = ~IQN;/' "$out/cells.v"

# Liberty gives the clock gates no function.
for gate in $(grep -oh '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$@" | sort -u); do
  cat <<GATE
module $gate (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
GATE
done >"$out/clock_gates.sv"
echo "$out/cells.v $out/clock_gates.sv"
