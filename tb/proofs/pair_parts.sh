#!/bin/sh
# Usage, from the project's root: tb/proofs/pair_parts.sh [CHANGE.sed]
# The coalescer with its lane-pair compares registered in four parts, against the
# coalescer of ff991aa, whose accept register held one line and one sector bit a
# pair, with ee33cb2's zeroed sector bits of idle lanes: every output equal in
# every cycle, with every input free.
set -e

base=ff991aa
change=$1
work=build/proofs/pair_parts${change:+_$(basename "$change" .sed)}
rm -rf "$work"
mkdir -p "$work/base" "$work/changed"

files="rtl/erne_l1d_pkg.sv rtl/clock_gate.sv rtl/l1d_coalescer.sv rtl/l1d_coalescer_match.sv rtl/l1d_coalescer_choice.sv rtl/l1d_coalescer_group.sv"
for file in $files; do
  git show "$base:$file" > "$work/base/$(basename "$file")"
  cp "$file" "$work/changed/"
done

# ee33cb2 loads an idle lane's sector bits into a match entry as zero, where nothing reads them, so the base takes
# that change too and the 64 sector bits of entry_address are matched bit for bit.
patch -N -s --fuzz=0 "$work/base/l1d_coalescer.sv" tb/proofs/coalescer_sector_zero.patch

if [ -n "$change" ]; then
  sed -i -f "$change" "$work/changed/l1d_coalescer.sv"
fi
models="tb/models/ICGx1_ASAP7_75t_R.sv"
base_files=$(for file in $files; do printf '%s ' "$work/base/$(basename "$file")"; done)
changed_files=$(for file in $files; do printf '%s ' "$work/changed/$(basename "$file")"; done)

# Registers of the same name are matched; the parts have none in the base, so
# the induction carries the claim that the AND of the parts equals the base's
# line and sector bits. An equivalence left unproven ends the script with an error.
yosys -q -l "$work/proof.log" -p "
read_slang --top l1d_coalescer $base_files $models
hierarchy -top l1d_coalescer
proc
flatten
opt_clean
rename l1d_coalescer coalescer_base
design -stash base
read_slang --top l1d_coalescer $changed_files $models
hierarchy -top l1d_coalescer
proc
flatten
opt_clean
rename l1d_coalescer coalescer_changed
design -stash changed
design -copy-from base -as coalescer_base coalescer_base
design -copy-from changed -as coalescer_changed coalescer_changed
async2sync
equiv_make coalescer_base coalescer_changed coalescer_equiv
hierarchy -top coalescer_equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"
echo "proved against $base with ee33cb2's idle sector bits: the coalescer's outputs equal in every cycle"
