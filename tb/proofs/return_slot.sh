#!/bin/sh
# Usage, from the project's root: tb/proofs/return_slot.sh [CHANGE.sed]
set -e

change=${1:-tb/proofs/return_slot_kind.sed}
work=build/proofs/return_slot
mkdir -p "$work"
sed -f "$change" rtl/l1d_return_slot.sv > "$work/l1d_return_slot_changed.sv"

# Both copies start from zero, as in the mutants check of sign-off. An induction that stops at the step limit
# without a result ends the script with an error, as a failed proof does.
yosys -q -l "$work/proof.log" -p "
read_slang --top return_slot_miter rtl/erne_l1d_pkg.sv rtl/l1d_return_slot.sv rtl/l1d_return.sv \
  $work/l1d_return_slot_changed.sv tb/proofs/return_slot_miter.sv
proc
flatten
opt_clean
clk2fflogic
opt_clean
sat -tempinduct -maxsteps 8 -set-init-zero -verify -prove same 1 -prove held 1
"
echo "proved with $change: ret_valid, ret_lane_valid, ret_data and busy equal in every cycle, ret_id and ret_kind in every beat"
