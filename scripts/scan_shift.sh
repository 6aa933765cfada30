#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

[ $# -ge 2 ] || fail "cannot run: usage: scan_shift.sh OUT_DIR ODB [BLOCK_ODB...]"
mkdir -p "$1"
out=$(cd "$1" && pwd)
top_odb=$2
shift 2

root=$(cd "$(dirname "$0")/.." && pwd)
time_limit=${SCAN_TIME_LIMIT:-3600}

# netlist and chains of a database
cat >"$out/trace.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set name [$block getName]

# netlist without taps, fillers and decaps, which have no signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {![llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(SCAN_OUT)/$name.v

# chains of hardened blocks
foreach file $::env(SCAN_BLOCKS) {
  set master [file rootname [file tail $file]]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line - chain - length - inversions
    set ::block_chain($master,$chain) [list $length $inversions]
  }
  close $channel
}

# register with an asynchronous pin that a scan mux (an AO22) feeds, through buffers, or NULL
proc muxed_flop {mux} {
  set net [[$mux findITerm Y] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match DFFASR* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# scan stages that a net reaches through buffers and inverters: {kind inverted object chain}
# A register with an asynchronous pin takes its scan input on the B pair of its mux.
proc stages {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inverted $inst]
    } elseif {[string match AO22* $master] && $pin in {B1 B2} && [set flop [muxed_flop $inst]] ne "NULL"} {
      lappend found [list flop $inverted $flop]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[stages $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    } elseif {[regexp {^scan_in\[([0-9]+)\]$} $pin -> chain] && [info exists ::block_chain($master,$chain)]} {
      lappend found [list block $inverted $inst $chain]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      lappend found [list port $inverted {} $chain]
    }
  }
  return $found
}

# chains from scan_in[k] to scan_out[k]
set failures 0
set indices [lsort -integer [lmap term [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} continue
  set index
}]]
if {![llength $indices]} {
  puts "scan_shift: $name has no scan_in port"
  incr failures
}
set chains [open $::env(SCAN_OUT)/$name.chains w]
foreach index $indices {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inverted 0
  set end "net [expr {$net eq "NULL" ? "none" : [$net getName]}] reaches no scan input"
  while {$net ne "NULL"} {
    set next [stages $net $inverted]
    if {[llength $next] > 1} {
      set end "net [$net getName] reaches [llength $next] scan inputs"
      break
    } elseif {![llength $next]} {
      set end "net [$net getName] reaches no scan input"
      break
    }
    lassign [lindex $next 0] kind inverted object chain
    if {$kind eq "port"} {
      set end [expr {$chain == $index ? "" : "it ends on scan_out\[$chain\]"}]
      break
    } elseif {$kind eq "flop"} {
      if {[info exists seen($object)]} {
        set end "it loops at [$object getName]"
        break
      }
      set seen($object) $index
      incr length
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $::block_chain([[$object getMaster] getName],$chain) block_length block_inversions
      incr length $block_length
      set inverted [expr {$inverted ^ $block_inversions}]
      set net [[$object findITerm "scan_out\[$chain\]"] getNet]
    }
  }
  if {$end ne ""} {
    puts "scan_shift: $name chain $index broken after $length registers: $end"
    incr failures
  } elseif {$length == 0} {
    puts "scan_shift: $name chain $index holds no register"
    incr failures
  }
  puts $chains "chain $index length $length inversions $inverted"
  puts "scan_shift: $name chain $index length $length inversions $inverted"
}
close $chains

# every register scanned, and every scan register on a chain
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    # a register with an asynchronous pin counts as scanned once a chain reaches it through its mux
    if {[info exists seen($inst)]} {
      incr scan_flops
    } else {
      lappend plain_flops [$inst getName]
    }
  }
}
set stitched [array size seen]
puts "scan_shift: $name has $scan_flops scan registers, $stitched on chains"
if {$scan_flops == 0 || $stitched != $scan_flops} {
  puts "scan_shift: $name has [expr {$scan_flops - $stitched}] scan registers on no chain"
  incr failures
}
if {[llength $plain_flops]} {
  puts "scan_shift: $name has [llength $plain_flops] registers without scan: [join [lrange [lsort $plain_flops] 0 7] {, }]"
}
exit [expr {$failures ? 1 : 0}]
EOF

# blocks first, then the level
block_chains=""
netlists=""
findings=""
for odb in "$@" "$top_odb"; do
  [ -s "$odb" ] || fail "cannot run: missing database $odb"
  log=$out/trace.$(basename "$odb" .odb).log
  status=0
  SCAN_ODB=$odb SCAN_OUT=$out SCAN_BLOCKS="$block_chains" \
    timeout "$time_limit" openroad -no_init -no_splash -threads "${CHECK_THREADS:-2}" -exit "$out/trace.tcl" >"$log" 2>&1 || status=$?
  grep '^scan_shift' "$log" || true
  name=$(sed -n 's/^scan_shift: \([a-z_0-9]*\) has .* scan registers.*/\1/p' "$log" | head -1)
  [ -n "$name" ] || fail "cannot run: the trace of $odb stopped, see $log"
  [ $status -eq 0 ] || fail "$name chains are broken, see $log"
  unscanned=$(sed -n 's/^scan_shift: .* has \([0-9]*\) registers without scan.*/\1/p' "$log")
  [ -z "$unscanned" ] || findings="$findings, $unscanned registers of $name without scan"
  block_chains="$block_chains $out/$name.chains"
  netlists="$netlists $out/$name.v"
done

case $name in
  erne_l1d_part) bench=scan_part_tb ;;
  erne_l1d) bench=scan_tb ;;
  *) fail "cannot run: no bench for $name" ;;
esac

# shift simulation
# Verilator, since Icarus takes over an hour to shift the top's chains. Two states serve, since a
# register that misses its scan input takes functional data, which differs from the pattern.
models=$("$root/scripts/liberty_models.sh" "$out/cells" $netlists) || fail "cannot run: no cell models, see $out/cells"
plusargs=$(awk '{printf "+length%d=%d +invert%d=%d ", $2, $4, $2, $6}' "$out/$name.chains")
threads=${CHECK_THREADS:-2}
(cd "$root" && timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
  --timescale 1ns/1ps -j "$threads" --build-jobs "$threads" -Mdir "$out/obj" -o shift \
  $netlists $models tb/models/fakeram_*.sv tests/scan/scan_checker.sv "tests/scan/$bench.sv") >"$out/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$out/verilator.log" || true; fail "cannot run: the netlist does not build, see $out/verilator.log"; }
status=0
timeout "$time_limit" "$out/obj/shift" $plusargs >"$out/shift.log" 2>&1 || status=$?
grep '^SCAN' "$out/shift.log" | head -40 || true
[ $status -eq 0 ] || fail "cannot run: the simulation ended with status $status, see $out/shift.log"
summary=$(awk '{chains++; registers += $4} END {printf "%d chains, %d registers", chains, registers}' "$out/$name.chains")
if grep -q '^SCAN PASS' "$out/shift.log"; then
  shifted="each shifted through with $(sed -n 's/^SCAN PASS .* \([0-9]*\) bits each$/\1/p' "$out/shift.log") bits"
  [ -z "$findings" ] || fail "$name $summary, $shifted$findings"
  echo "scan_shift: PASS $name $summary, $shifted"
elif grep -q '^SCAN FAIL' "$out/shift.log"; then
  fail "$name $summary, $(sed -n 's/^SCAN FAIL //p' "$out/shift.log")$findings, see $out/shift.log"
else
  fail "cannot run: the simulation gave no verdict, see $out/shift.log"
fi
