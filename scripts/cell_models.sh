#!/usr/bin/env bash
set -euo pipefail

# Writes the kit's RVT cell models renamed for each flavor into OUT_DIR and prints their paths. Flop outputs
# get 50 ps from the clock, so that registers behind clock buffers and gates take the old value in a
# simulation without delays.
out=$1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$cells"/asap7sc7p5t_SEQ_RVT_*.v >/dev/null
mkdir -p "$out"
for flavor in R L SL; do
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    copy=$out/${flavor}_$(basename "$model")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$model" >"$copy"
    [ $flavor = R ] || sed -i '/^primitive/,/^endprimitive/d' "$copy"
    echo "$copy"
  done
done
