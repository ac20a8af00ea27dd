# The platform's setRC.tcl gives via resistance in kilohms, and extraction
# reads a cut layer's resistance in ohms, so after it the vias extract as
# shorts, and before it they have no resistance at all. Extraction takes
# the platform's values in ohms, and estimates keep theirs.
set via_ohms {}
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    lappend via_ohms [[ord::get_db_tech] findLayer $name] [expr {$kilohms * 1000.0}]
  }
}
close $file
if {[llength $via_ohms] == 0} {
  error "setRC.tcl gives no via resistance"
}
source $platform/setRC.tcl

proc extract_with_vias {spef} {
  set estimate {}
  foreach {layer ohms} $::via_ohms {
    lappend estimate $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  foreach {layer value} $estimate {
    $layer setResistance $value
  }
  write_spef $spef
}
