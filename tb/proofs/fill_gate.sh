#!/bin/sh
# Usage, from the project's root: tb/proofs/fill_gate.sh [CHANGE.sed]
set -e

change=${1:-tb/proofs/fill_gate_enabled.sed}
work=build/proofs/fill_gate
mkdir -p "$work"
sed -f "$change" rtl/l1d_fill_input.sv > "$work/l1d_fill_input_enabled.sv"
if ! grep -q '^module l1d_fill_input_enabled' "$work/l1d_fill_input_enabled.sv" \
   || grep -q 'posedge clk)' "$work/l1d_fill_input_enabled.sv"; then
  echo "the change $change does not apply to rtl/l1d_fill_input.sv"
  exit 1
fi

# Both copies start from zero, as in the mutants check of sign-off. An induction that stops at the step limit
# without a result ends the script with an error, as a failed proof does.
yosys -q -l "$work/proof.log" -p "
read_slang --top fill_gate_miter rtl/erne_l1d_pkg.sv rtl/l1d_clear.sv \
  $work/l1d_fill_input_enabled.sv tb/proofs/fill_gate_miter.sv
proc
flatten
opt_clean
sat -tempinduct -maxsteps 8 -set-init-zero -verify -prove same 1 -prove held 1
"
echo "proved with $change: every output of the fill input equal in every cycle with its gate always open"
