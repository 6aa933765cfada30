#!/bin/sh
# Usage, from the project's root: tb/proofs/unchanged_ports.sh [CHANGE.sed]
set -e

base=2ae7595
change=$1
work=build/proofs/unchanged_ports${change:+_$(basename "$change" .sed)}
rm -rf "$work"
mkdir -p "$work/base" "$work/changed"

files=$(python3 scripts/design_files.py designs/erne_l1d.json)
for file in $files; do
  git show "$base:$file" > "$work/base/$(basename "$file")"
  cp "$file" "$work/changed/"
done

# ee33cb2 resets issue_store_set and issue_store_partition, which are read only with issue_store, so the base's
# issue stage takes the same reset. Its offered_store_* wires came later, so the patch writes out the replay or
# group value that they select.
patch -N -s --fuzz=0 "$work/base/l1d_issue.sv" tb/proofs/issue_store_reset.patch

if [ -n "$change" ]; then
  for file in "$work"/changed/*.sv; do
    sed -i -f "$change" "$file"
  done
fi
models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram_32x46.sv"
base_files=$(for file in $files; do printf '%s ' "$work/base/$(basename "$file")"; done)
changed_files=$(for file in $files; do printf '%s ' "$work/changed/$(basename "$file")"; done)

# The issue stage, the fill input and the miss table are cut out of the top with the nets between them, and
# compared with those of the base commit port by port. Every register steps at every edge here, so the clocks of
# the pipeline, fill and miss gates count as one clock. The gates open one edge ahead of every fill that is
# pending and close only after the issue register's pulses have cleared, which keeps the real design inside
# that case. An equivalence left unproven ends the script with an error.
yosys -q -l "$work/proof.log" -p "
read_slang --keep-hierarchy --top erne_l1d $base_files $models
hierarchy -top erne_l1d
proc
submod -name units erne_l1d/u_issue erne_l1d/u_fill_input erne_l1d/u_miss_table
hierarchy -top units
flatten
opt_clean
design -stash base
read_slang --keep-hierarchy --top erne_l1d $changed_files $models
hierarchy -top erne_l1d
proc
submod -name units erne_l1d/u_issue erne_l1d/u_fill_input erne_l1d/u_miss_table
hierarchy -top units
flatten
opt_clean
design -stash changed
design -copy-from base -as units_base units
design -copy-from changed -as units_changed units
async2sync
equiv_make units_base units_changed units_equiv
hierarchy -top units_equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"

# the gate enables take the fill input's busy in place of fill_op_valid
yosys -q -l "$work/busy.log" -p "
read_slang --top l1d_fill_input $work/changed/erne_l1d_pkg.sv $work/changed/l1d_fill_input.sv
proc
sat -seq 1 -set fill_op_valid 1 -prove busy 1 -verify
"
echo "proved against $base with ee33cb2's store hazard reset: issue stage, fill input and miss table equal at their ports, fill_op_valid implies busy"
