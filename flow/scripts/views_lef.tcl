source $::env(FLOW_SCRIPTS)/load.tcl

set out $::env(VIEWS_LEF)

write_abstract_lef -bloat_occupied_layers $out.abstract

# the layers above the routing carry only the supply straps, which are the
# block's pins: their blanket obstruction is taken out so that the chip's
# straps can land on the pins
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend open_layers [$layer getName]
  }
}

set handle [open $out.abstract]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set dropping [expr {$layer in $open_layers}]
    incr dropped $dropping
  }
  if {!$dropping} {
    lappend kept $line
  }
}
if {$dropped != [llength $open_layers]} {
  error "views_lef: the abstract obstructs $dropped of the layers $open_layers"
}

set handle [open $out.new w]
puts -nonewline $handle [join $kept \n]
close $handle
file delete $out.abstract
file rename -force $out.new $out
puts "views_lef: [file tail $out] written, obstructions on $open_layers taken out"
