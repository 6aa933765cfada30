#!/bin/sh
# Usage, from the project's root: tb/proofs/clear_status.sh [CHANGE.sed]
set -e

change=${1:-tb/proofs/clear_drain_busy.sed}
work=build/proofs/clear_status
mkdir -p "$work"
sed -f "$change" rtl/l1d_clear.sv > "$work/l1d_clear_changed.sv"
if cmp -s rtl/l1d_clear.sv "$work/l1d_clear_changed.sv" || ! grep -q '^module l1d_clear_changed' "$work/l1d_clear_changed.sv" \
   || [ "$(diff rtl/l1d_clear.sv "$work/l1d_clear_changed.sv" | grep -c '^>')" -ne 2 ]; then
  echo "the change $change does not apply to rtl/l1d_clear.sv"
  exit 1
fi

# Both copies start from zero, as in the mutants check of sign-off. An induction that stops at the step limit
# without a result ends the script with an error, as a failed proof does.
yosys -q -l "$work/proof.log" -p "
read_slang --top clear_status_miter rtl/erne_l1d_pkg.sv rtl/l1d_clear.sv rtl/l1d_config.sv \
  $work/l1d_clear_changed.sv tb/proofs/clear_status_miter.sv
proc
flatten
opt_clean
sat -tempinduct -maxsteps 8 -set-init-zero -verify -prove same 1 -prove held 1
"
echo "proved with $change: every output of the tag clear and of the configuration registers equal in every cycle"
