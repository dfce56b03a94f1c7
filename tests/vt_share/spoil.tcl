# Spoiled copy for the SLVT check

# Swap cells to their SLVT twins until the share passes VT_SPOIL_PCT
set db [odb::dbDatabase_create]
odb::read_db $db $::env(VT_SPOIL_IN)
set block [[$db getChip] getBlock]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(ceil($::env(VT_SPOIL_PCT) / 100.0 * [llength $cells]))}]
puts "[llength $cells] cells, $slvt SLVT, swapping up to $wanted"
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt }
}
puts "$slvt SLVT cells after the swaps"
odb::write_db $db $::env(VT_SPOIL_OUT)
