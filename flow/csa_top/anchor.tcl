# csa_top register anchoring

# Registers kept beside the logic that drives them
# The placer drew each bank's new_record_valid towards the flit packer that its record_valid feeds, so the T7
# threshold compares reached it through 100 um of wire and 310 ps of slew (-25.5 ps at placement, top-p7).
set anchored_registers {u_bank*.new_record_valid*}

# Move registers to their drivers
proc anchor_registers {patterns} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || ![[$inst getMaster] isSequential]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          set net [$input getNet]
          if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          foreach source [$net getITerms] {
            if {[$source isOutputSignal]} {
              lassign [[$source getInst] getLocation] x y
              lappend xs $x
              lappend ys $y
            }
          }
        }
        lassign [$driver getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    incr moved
  }
  puts "Anchored $moved registers beside their input logic"
}
