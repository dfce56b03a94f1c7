# SLVT share of both levels

set limit_pct [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 25.0}]
set failures 0

# Count the standard cells of one database, and its partitions and macros
# Fillers, decaps, taps and end caps carry no logic, so they are left out of the share.
proc count_cells {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  puts "Reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create name [$block getName] cells 0 slvt 0 lvt 0 rvt 0 macros 0 partitions 0 other {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name eq "csa_port"} { dict incr counts partitions } else { dict incr counts macros }
      continue
    }
    if {[$master isFiller] || [$master isEndCap] || [string match CORE_WELLTAP [$master getType]]} continue
    dict incr counts cells
    switch -glob -- $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L { dict incr counts lvt }
      *_ASAP7_75t_R { dict incr counts rvt }
      default { dict lappend counts other $name }
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

proc share {slvt cells} {
  return [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
}

# Judge one share against the limit
proc judge {label cells slvt} {
  set pct [share $slvt $cells]
  set verdict [expr {$cells > 0 && $pct <= $::limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failures }
  puts [format "%s %-26s %7d cells %6d SLVT %5.1f%% (limit %.0f%%)" $verdict $label $cells $slvt $pct $::limit_pct]
}

# Read both levels
if {[catch {
  set port [count_cells $::env(VT_PORT_ODB)]
  set top [count_cells $::env(VT_TOP_ODB)]
} message]} {
  puts "FAIL $message"
  puts "vt-share: FAIL (not measured)"
  exit 1
}
foreach counts [list $port $top] {
  set other [dict get $counts other]
  if {[llength $other]} {
    puts "FAIL [dict get $counts name]: [llength $other] cells of no known threshold voltage, [lrange [lsort -unique $other] 0 4]"
    incr failures
  }
  puts [format "%s: LVT %d RVT %d SLVT %d, %d macros, %d partitions" [dict get $counts name] \
    [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt] [dict get $counts macros] [dict get $counts partitions]]
}
if {[dict get $port name] ne "csa_port" || [dict get $top name] ne "csa_top"} {
  puts "FAIL databases hold [dict get $port name] and [dict get $top name], not csa_port and csa_top"
  incr failures
}
set copies [dict get $top partitions]
if {$copies != 8} {
  puts "FAIL the top holds $copies partitions, not 8"
  incr failures
}

# Judge each level and the whole block
judge csa_port [dict get $port cells] [dict get $port slvt]
judge "csa_top own cells" [dict get $top cells] [dict get $top slvt]
judge "csa_top with $copies partitions" [expr {[dict get $top cells] + $copies * [dict get $port cells]}] \
  [expr {[dict get $top slvt] + $copies * [dict get $port slvt]}]

if {$failures} {
  puts "vt-share: FAIL ($failures)"
  exit 1
}
puts "vt-share: PASS"
