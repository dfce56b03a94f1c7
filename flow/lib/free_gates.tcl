# Views with unconditional clock gate arcs

# Read the views with the clock gates' arcs unconditional
# The kit's ICG arcs hold only when ENA or SE is high, and OpenSTA then passes no clock edge where the mode
# ties SE to 1, which left every gated register of the scan-shift mode untimed in this session.
# The copies go to a folder of the session's own, since the ECO stage runs several sessions at once.
proc read_views_with_free_gates {corner work} {
  global vt_tags macros
  suppress_message STA 1212
  set work $work/free_gates_[pid]
  file mkdir $work
  foreach lef [kit_lef $vt_tags] {
    read_lef $lef
  }
  foreach lib [kit_liberty $corner $vt_tags] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $work/[file rootname [file tail [string map {.gz {}} $lib]]].lib
      set text [expr {[string match *.gz $lib] ? [exec zcat $lib] : [exec cat $lib]}]
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      set channel [open $copy w]
      puts $channel $text
      close $channel
      puts "[file tail $lib] read with $count clock gate conditions removed"
      set lib $copy
    }
    read_liberty $lib
  }
  file delete -force $work
  foreach macro $macros {
    lassign [macro_views $macro $corner] lef lib
    read_lef $lef
    read_liberty $lib
  }
}
