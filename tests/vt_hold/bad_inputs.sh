#!/bin/bash
# Threshold-voltage hold repair on bad inputs

# Runs the ECO stage's threshold-voltage steps on two spoiled copies of a routed top and expects each to stop:
# the setup check on a database with a slowed cell on the worst setup path, and the swap step on a database
# whose swapped cell has lost its wires. Give it a scratch folder that holds eco_hold.odb and eco_vt.spef of a
# routed top (the ECO stage's own files) and the cells_scan_shift.txt and setup_*.txt that its steps wrote:
#   tests/vt_hold/bad_inputs.sh <scratch folder>
set -u
scratch=$(cd "$1" && pwd)
export FLOW_BLOCK=csa_top FLOW_OUT=$scratch FLOW_SPEF=eco_vt FLOW_PORT_ABSTRACT=${FLOW_PORT_ABSTRACT:-build/flow/csa_port/views}
fabric=constraints/csa_top/fabric_locked.sdc
scan=constraints/csa_top/scan_shift.sdc
status=0

# Spoil the databases
cat > "$scratch/spoil.tcl" <<'TCL'
source flow/lib/open.tcl
read_views SS
read_db $out/eco_hold.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/eco_vt.spef
switch $::env(SPOIL) {
  setup {
    # Slow a cell on the worst setup path, and again on the next worst, until the worst slack falls by 1 ps
    # Several endpoints can share the worst slack (the eight partitions' copies of one path), and slowing a
    # cell on one of them alone left the worst slack as it was (top-r7).
    set before [worst_slack -max]
    for {set round 0} {$round < 50 && [worst_slack -max] > $before - 1.0} {incr round} {
      set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
      set slowed 0
      foreach pin [[$path_end path] pins] {
        set inst [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        set name [[$inst getMaster] getName]
        foreach from {_SL _L} {
          if {[string match *_ASAP7_75t$from $name]} {
            replace_cell [$inst getName] [string range $name 0 end-[string length $from]]_R
            puts "spoil: [$inst getName] $name to R on the worst setup path"
            set slowed 1
            break
          }
        }
        if {$slowed} {
          break
        }
      }
      if {!$slowed} {
        break
      }
    }
    puts [format "spoil: worst setup %.2f ps before and %.2f ps after" $before [worst_slack -max]]
    write_db $out/spoiled_setup.odb
  }
  wires {
    # Unroute the signal nets of each cell that the repair will swap
    foreach cell [split [string trim [exec cat $out/reports/vt_hold/cells_scan_shift.txt]] \n] {
      foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "spoil: unrouted [$net getName]"
        }
      }
    }
    write_db $out/eco_hold_unrouted.odb
  }
}
TCL
echo "bad_inputs: spoiling a copy on the worst setup path"
SPOIL=setup FLOW_SDC=$fabric openroad -exit -no_init "$scratch/spoil.tcl" > "$scratch/spoil_setup.log" 2>&1 || status=1
echo "bad_inputs: spoiling a copy without the swapped cells' wires"
SPOIL=wires FLOW_SDC=$scan openroad -exit -no_init "$scratch/spoil.tcl" > "$scratch/spoil_wires.log" 2>&1 || status=1
grep '^spoil:' "$scratch"/spoil_*.log

# Expect the setup check to stop
echo "bad_inputs: setup check on the slowed copy"
if FLOW_VT_STEP=check FLOW_SDC=$fabric FLOW_CORNER=SS FLOW_FROM=spoiled_setup \
    openroad -exit -no_init flow/scripts/vt_hold.tcl > "$scratch/check_setup.log" 2>&1 \
    && ! grep -q '^Error' "$scratch/check_setup.log"; then
  echo "bad_inputs: FAIL, the setup check passed a slowed critical path"
  status=1
else
  grep 'VT hold' "$scratch/check_setup.log" | tail -2
fi

# Expect the swap step to stop
echo "bad_inputs: swap step on the copy without wires"
cp "$scratch/eco_hold_unrouted.odb" "$scratch/unrouted.odb"
if FLOW_VT_STEP=swap FLOW_VT_SETUP_MODES="fabric_locked line_locked" FLOW_SDC=$scan FLOW_CORNER=FF \
    FLOW_FROM=unrouted FLOW_TO=unrouted_swapped openroad -exit -no_init flow/scripts/vt_hold.tcl \
    > "$scratch/swap_wires.log" 2>&1 && ! grep -q '^Error' "$scratch/swap_wires.log"; then
  echo "bad_inputs: FAIL, the swap step passed a cell without wires"
  status=1
else
  grep 'VT hold' "$scratch/swap_wires.log" | tail -2
fi

[ $status -eq 0 ] && echo "bad_inputs: PASS, both spoiled copies stopped" || echo "bad_inputs: FAIL"
exit $status
