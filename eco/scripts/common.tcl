# the database keeps the brackets of a flattened name escaped, as the
# netlist's escaped names give them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# names listed one to a line in each report
proc read_names {reports} {
  set names {}
  foreach report $reports {
    set handle [open $report]
    foreach name [split [string trim [read $handle]] \n] {
      if {$name ne ""} {
        lappend names $name
      }
    }
    close $handle
  }
  return $names
}

# the nets of the list that still exist, sorted, one to a line
proc write_nets {file names} {
  set kept {}
  foreach name [lsort -unique $names] {
    if {[$::block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  set handle [open $file w]
  puts $handle [join $kept \n]
  close $handle
}

# legal sites for the placed cells that MOVABLE accepts (a lambda on the
# instance); every other placed cell is locked meanwhile
proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![apply $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
