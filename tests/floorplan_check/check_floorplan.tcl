# Floorplan and scan check

# Take the block, its databases and its settings from the environment
set block_name $::env(CHECK_BLOCK)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set setup_file [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "$root/flow/$block_name/setup.tcl"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {floorplan place}} {
  error "CHECK_STAGE must be floorplan or place, not $stage"
}
set failures 0
set checks 0

proc pass {name text} {
  incr ::checks
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::checks
  incr ::failures
  puts "FAIL $name: $text"
}

proc judge {name ok text} {
  if {$ok} { pass $name $text } else { fail $name $text }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Targets of each level
set targets {
  csa_port {utilization 0.60 top_layer M5 scan_chains 2}
  csa_top {utilization 0.52 top_layer M7 scan_chains 2 channel_um 12.0}
}
if {![dict exists $targets $block_name]} {
  error "CHECK_BLOCK must be csa_port or csa_top, not $block_name"
}
set target [dict get $targets $block_name]

# Read the flow's settings in an interpreter of their own
puts "Reading settings from $setup_file"
set settings [interp create]
$settings eval [list source $setup_file]
proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    fail settings "$::setup_file sets no $name"
    return ""
  }
  return [$::settings eval [list set $name]]
}

set utilization_setting [setting utilization]
judge settings/utilization [expr {$utilization_setting ne "" && abs($utilization_setting - [dict get $target utilization]) < 1e-6}] \
  "utilization $utilization_setting, target [dict get $target utilization]"
set max_layer_setting [setting max_layer]
judge settings/max_layer [expr {$max_layer_setting eq [dict get $target top_layer]}] \
  "max_layer $max_layer_setting, target [dict get $target top_layer]"
set orientations [setting macro_orientations]
judge settings/macro_orientations [expr {$orientations eq "R0"}] "macro_orientations {$orientations}, target R0"

# Utilization at the start, cells and macros over the core
# Count each plain flop at the area of its scan twin, because the flow sizes the core for the scan netlist.
if {[info exists ::env(CHECK_START_ODB)]} {
  puts "Reading the start database $::env(CHECK_START_ODB)"
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(CHECK_START_ODB)
  set start_block [[$start_db getChip] getBlock]
  set units [[$start_db getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      set master [$start_db findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set start_core [$start_block getCoreArea]
  set core_area [expr {double([$start_core dx]) * [$start_core dy] / $units / $units}]
  set start_utilization [expr {$area / $core_area}]
  set wanted [dict get $target utilization]
  judge utilization [expr {abs($start_utilization - $wanted) <= 0.02}] \
    [format "%.1f%% of a %.0f um2 core, target %.0f%% within 2 points" [expr {100 * $start_utilization}] $core_area [expr {100 * $wanted}]]
  odb::dbDatabase_destroy $start_db
} else {
  fail utilization "no CHECK_START_ODB, so the utilization at the start was not measured"
}

puts "Reading the $stage database $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
judge design [expr {[$block getName] eq $block_name}] "the database holds [$block getName]"

# Pin sides
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_side {box} {
  lassign $box x_low y_low x_high y_high
  set edges [list south $y_low north [expr {$::die_height - $y_high}] west $x_low east [expr {$::die_width - $x_high}]]
  set side ""
  set nearest 1e9
  foreach {edge distance} $edges {
    if {$distance < $nearest} {
      set nearest $distance
      set side $edge
    }
  }
  return $side
}

proc pin_centre {box} {
  lassign $box x_low y_low x_high y_high
  return [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}

set pins {}
set layer_numbers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set layer_numbers [$layer getName] [$layer getRoutingLevel] }
}
set top_level [dict get $layer_numbers [dict get $target top_layer]]
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced [$bterm getName]
    continue
  }
  dict set pins [$bterm getName] $box
  if {[dict get $layer_numbers [lindex $box 4]] > $top_level} { lappend high_pins [$bterm getName] }
}
judge pins/placed [expr {![llength $unplaced]}] "[dict size $pins] pins placed, [llength $unplaced] unplaced [lrange $unplaced 0 4]"
judge layers/pins [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above [dict get $target top_layer] [lrange $high_pins 0 4]"

proc pins_matching {pattern} {
  set found {}
  dict for {name box} $::pins {
    if {[regexp $pattern $name]} { dict set found $name $box }
  }
  return $found
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

# Check that every pin of a group lies on one side, and return the offenders
proc check_side {label pattern side} {
  set group [pins_matching $pattern]
  set wrong {}
  dict for {name box} $group {
    if {[pin_side $box] ne $side} { lappend wrong "$name ([pin_side $box])" }
  }
  judge pins/$label [expr {[dict size $group] && ![llength $wrong]}] \
    "[dict size $group] pins on the $side edge, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# Check that a bus runs along its edge in bit order
proc check_order {label pattern} {
  set group [pins_matching $pattern]
  set ranked [lsort -integer -index 0 [lmap {name box} $group { list [bit_of $name] [lindex [pin_centre $box] 0] }]]
  set out_of_order 0
  for {set i 1} {$i < [llength $ranked]} {incr i} {
    if {[lindex $ranked $i 1] < [lindex $ranked [expr {$i - 1}] 1]} { incr out_of_order }
  }
  judge pins/$label/order [expr {!$out_of_order}] "[llength $ranked] pins, $out_of_order out of bit order from west to east"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

if {$block_name eq "csa_port"} {
  check_side tm {^tm_(data|credit)} south
  check_order tm_data {^tm_data\[}
  check_side others {^(core_clk|tm_clk|scan_clk|core_rst_n|port_rst_n|upd_|csr_|scan_)} north
} else {
  set middle [expr {$die_width / 2}]
  check_side scan {^scan_(in|out)} west
  check_side fc {^fc_} south
  check_side ahb {^(ahb_|hclk$|hresetn$)} north
  set ahb_west [lindex [lsort -real [lmap {name box} [pins_matching {^ahb_}] { lindex $box 0 }]] 0]
  judge pins/ahb/east [expr {$ahb_west ne "" && $ahb_west > $middle}] "AHB pins start at x = $ahb_west um, east of the middle at $middle um"

  # TM buses under their partitions, in order, with flow control at the east end
  set tm_east 0.0
  set misplaced {}
  for {set port 0} {$port < 8} {incr port} {
    check_side tm$port "^tm${port}_(data|credit)" south
    check_order tm${port}_data "^tm${port}_data\\\["
    set partition [$block findInst u_port$port]
    if {$partition eq "NULL"} {
      fail pins/tm$port/under "no instance u_port$port"
      continue
    }
    set box [$partition getBBox]
    set x_low [microns [$box xMin]]
    set x_high [microns [$box xMax]]
    dict for {name pin} [pins_matching "^tm${port}_(data|credit)"] {
      set x [lindex [pin_centre $pin] 0]
      if {$x < $x_low || $x > $x_high} { lappend misplaced $name }
      set tm_east [expr {max($tm_east, $x)}]
    }
  }
  judge pins/tm/under [expr {![llength $misplaced]}] "[llength $misplaced] TM pins outside their partition's span [lrange $misplaced 0 3]"
  set fc_west [lindex [lsort -real [lmap {name box} [pins_matching {^fc_}] { lindex $box 0 }]] 0]
  judge pins/fc/east [expr {$fc_west ne "" && $fc_west > $tm_east}] "flow-control pins start at x = $fc_west um, east of the last TM pin at $tm_east um"
}

# Macro orientation and keep-outs
set turned {}
set intruders {}
set keep_outs {}
foreach inst $macros {
  if {[$inst getOrient] ne "R0"} { lappend turned "[$inst getName] [$inst getOrient]" }
  set halo [$inst getHalo]
  set keep_out [$inst getBBox]
  if {$halo ne "NULL"} {
    set keep_out [odb::Rect_new [expr {[$keep_out xMin] - [$halo xMin]}] [expr {[$keep_out yMin] - [$halo yMin]}] \
      [expr {[$keep_out xMax] + [$halo xMax]}] [expr {[$keep_out yMax] + [$halo yMax]}]]
  }
  lappend keep_outs [list [$inst getName] $keep_out]
}
judge macros/orientation [expr {![llength $turned]}] "[llength $macros] macros, [llength $turned] not R0 [lrange $turned 0 3]"

set blockages [$block getBlockages]
foreach blockage $blockages {
  if {![$blockage isSoft]} { lappend keep_outs [list blockage [$blockage getBBox]] }
}
if {[llength $keep_outs]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out owner area
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        lappend intruders "[$inst getName] in $owner"
        break
      }
    }
  }
}
if {$stage eq "place"} {
  judge keep_outs [expr {![llength $intruders]}] "[llength $keep_outs] keep-outs, [llength $intruders] cells inside [lrange $intruders 0 3]"
}

# Channels between macros at the top
if {[dict exists $target channel_um]} {
  set limit [dict get $target channel_um]
  set widest 0.0
  set wide {}
  foreach inst $macros {
    set box [$inst getBBox]
    set right ""
    set above ""
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] >= [$box xMax]} {
        set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
        if {$right eq "" || $gap < $right} { set right $gap }
      }
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] >= [$box yMax]} {
        set gap [microns [expr {[$other_box yMin] - [$box yMax]}]]
        if {$above eq "" || $gap < $above} { set above $gap }
      }
    }
    foreach gap [list $right $above] {
      if {$gap eq ""} continue
      set widest [expr {max($widest, $gap)}]
      if {$gap > $limit} { lappend wide "[$inst getName] [format %.3f $gap] um" }
    }
  }
  judge channels [expr {[llength $macros] && ![llength $wide]}] \
    [format "widest channel %.3f um between %d macros, limit %.0f um %s" $widest [llength $macros] $limit [lrange $wide 0 3]]
}

# Supply straps within the top layer
set high_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_wires "[$net getName] [$layer getName]"
        break
      }
    }
  }
}
judge layers/supply [expr {![llength $high_wires]}] "[llength $high_wires] supply nets above [dict get $target top_layer] [lsort -unique $high_wires]"

# Stop before the checks that need placed cells and stitched chains
if {$stage eq "floorplan"} {
  puts "floorplan_check $block_name: $checks checks at the floorplan stage, $failures failed, keep-outs and scan chains not checked (placed database only)"
  if {$failures} {
    puts "floorplan_check: FAIL"
    exit 1
  }
  puts "floorplan_check: PASS"
  exit 0
}

# Scan chains, traced from each scan input through the SI pins to a scan output
proc scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc next_in_chain {net seen} {
  set frontier [list $net]
  set visited {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {[dict exists $visited [$current getName]]} continue
    dict set visited [$current getName] 1
    # Look for the next SI before any scan output, because a flop's QN can drive a functional output as well
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
        return [list flop $inst]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      # Pass through a partition from its scan input to the scan output of the same bit
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        set out [$inst findITerm "scan_out\[$bit\]"]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
        continue
      }
      # Follow buffers and inverters that repair put on the chain
      set master [$inst getMaster]
      set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }]
      set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isSequential] && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend frontier [[lindex $outputs 0] getNet]
      }
    }
  }
  return {}
}

# Return the cell or port at the root of a flop's clock, traced up through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "no clock" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "undriven [$net getName]" }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    # Follow a test mux to its functional clock, since the T1 registers of each partition have a test mux of
    # their own on the same clock as the top's other registers
    if {[string match *test_mux.u_mux [$driver getName]]} {
      set net [[$driver findITerm B1] getNet]
      continue
    }
    set inputs [lmap term [$driver getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
    if {[llength $inputs] != 1 || [$master isSequential] || [$master isBlock]} { return [$driver getName] }
    set net [[lindex $inputs 0] getNet]
  }
  return "too deep"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} { dict set scan_flops [$inst getName] 1 }
}
set chain_ports [lsort [lmap name [dict keys $pins] { if {[regexp {^scan_in\[\d+\]$} $name]} { set name } else { continue } }]]
set seen {}
set broken {}
set bad_ends {}
set chain_roots {}
set mixed {}
foreach in_port $chain_ports {
  set bterm [$block findBTerm $in_port]
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  set roots {}
  while {$net ne "NULL"} {
    set step [next_in_chain $net $seen]
    if {![llength $step]} break
    lassign $step kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    dict set seen [$what getName] 1
    incr length
    set last [$what getName]
    dict set roots [clock_root $what] 1
    set net [[$what findITerm QN] getNet]
  }
  if {$end eq ""} {
    lappend broken "$in_port after $length flops"
  } elseif {[string match *stage1_q* $last]} {
    lappend bad_ends "$in_port ends on $last"
  }
  if {[dict size $roots] > 1} {
    lappend mixed "$in_port ([join [dict keys $roots] {, }])"
  } elseif {$length > 0} {
    dict lappend chain_roots [lindex [dict keys $roots] 0] $length
  }
  puts "Chain from $in_port: $length flops below [expr {$length ? [join [dict keys $roots] {, }] : "no own flop"}], to [expr {$end eq "" ? "no scan output" : $end}]"
}
# The top's own chains use scan_in[17:16], and the others run through the partitions
set expected [expr {$block_name eq "csa_top" ? 16 + [dict get $target scan_chains] : [dict get $target scan_chains]}]
set chained [dict size $seen]
set loose [expr {[dict size $scan_flops] - $chained}]
judge scan/chains [expr {[llength $chain_ports] == $expected && ![llength $broken]}] \
  "[llength $chain_ports] scan inputs, $expected expected, [llength $broken] chains broken [lrange $broken 0 3]"
judge scan/flops [expr {[dict size $scan_flops] > 0 && $loose == 0}] "[dict size $scan_flops] scan flops, $chained on chains, $loose loose"
# Each chain stays below one clock root, so that no join between clocks is timed in the functional modes,
# and chains below the same root share its flops evenly
judge scan/clocks [expr {[dict size $chain_roots] && ![llength $mixed]}] \
  "[llength $mixed] chains cross between clock roots [lrange $mixed 0 3]"
set uneven {}
dict for {root root_lengths} $chain_roots {
  set spread [expr {[tcl::mathfunc::max {*}$root_lengths] - [tcl::mathfunc::min {*}$root_lengths]}]
  if {$spread > 1} { lappend uneven "$root: $root_lengths" }
}
judge scan/balance [expr {![llength $uneven]}] \
  "own chain lengths by clock root {$chain_roots}, [llength $uneven] roots uneven [lrange $uneven 0 3]"
judge scan/ends [expr {![llength $bad_ends]}] "[llength $bad_ends] chains end on a synchronizer's first stage [lrange $bad_ends 0 3]"

puts "floorplan_check $block_name: $checks checks, $failures failed"
if {$failures} {
  puts "floorplan_check: FAIL"
  exit 1
}
puts "floorplan_check: PASS"
