#!/usr/bin/env bash
set -euo pipefail

# Writes the kit's RVT cell models renamed for each flavor into OUT_DIR and prints their paths. Flop outputs
# get 50 ps from the clock, so that registers behind clock buffers and gates take the old value in a
# simulation without delays. With START (0 or 1), every flop and latch holds START before its first edge
# instead of an unknown.
out=$1
start=${2:-}
case $start in
  ''|0|1) ;;
  *) echo "cell_models: START must be 0 or 1, not $start" >&2; exit 1 ;;
esac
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

# start value of the storage primitives, the error primitives excepted
if [ -n "$start" ]; then
  perl -0pi -e "s/(primitive (?!\w*_err\b)\w+ \([^)]*\);\s*output q;\s*reg q;\s*input [^;]*;)/\$1\n\tinitial q = 1'b$start;/g" \
    "$out"/R_asap7sc7p5t_*.v
  storage=$(cat "$out"/R_asap7sc7p5t_*.v | grep '^primitive' | grep -vc '_err ' || true)
  started=$(cat "$out"/R_asap7sc7p5t_*.v | grep -c "initial q = 1'b$start;" || true)
  [ "$storage" -gt 0 ] && [ "$started" -eq "$storage" ] \
    || { echo "cell_models: $started of $storage storage primitives given a start value" >&2; exit 1; }
fi
