source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set edits_file $::env(ECO_EDITS)
if {![file exists $edits_file]} {
  error "import: edits $edits_file not found"
}
set prefix $::env(ECO_PREFIX)

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "import: instance $name not found"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "import: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# net on an output pin, made where the pin is open
proc output_net {inst pin} {
  set iterm [find_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# one tie cell for each constant load, beside it once placed
set ties 0
set tie_names {}
proc constant_net {value} {
  incr ::ties
  set name "$::prefix\_tie_$::ties"
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] $name]
  lappend ::tie_names $name
  return [output_net $tie [expr {$value ? "HI" : "LO"}]]
}

proc source_net {kind args} {
  switch $kind {
    pin {
      lassign $args name pin
      return [output_net [find_inst $name] $pin]
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "import: port [lindex $args 0] not found"
      }
      return [$bterm getNet]
    }
    const {
      return [constant_net [lindex $args 0]]
    }
  }
  error "import: unknown source $kind"
}

set handle [open $edits_file]
set lines {}
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend lines [split $line \t]
  }
}
close $handle

# new gates and registers first, so that every source exists
set added {}
set registers {}
foreach fields $lines {
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master origin
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "import: cell $name of $master not made"
      }
      lappend added $name
    }
    register {
      # new registers are scan flops from the start, of a drive that their
      # long wires need; their chain and clock come in the scan stage
      lassign $fields kind name master
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_REGISTER_CELL)] [db_name $name]]
      if {$inst eq "NULL"} {
        error "import: register $name not made"
      }
      lappend registers [db_name $name]
    }
  }
}

# patches at the point of change: a split gives the driver a net of its own
# into the new gate, which takes over the old net with its wire and loads
set old_nets {}
set changed {}
set touched {}
set splits 0
set moves 0
foreach fields $lines {
  if {[lindex $fields 0] eq "split"} {
    lassign $fields kind name pin gate gate_pin
    set iterm [find_iterm [find_inst $name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "import: $name/$pin drives no net to split"
    }
    $iterm disconnect
    set own [odb::dbNet_create $block "${gate}_input"]
    $iterm connect $own
    [find_iterm [find_inst $gate] $gate_pin] connect $net
    lappend touched [$net getName] [$own getName]
    incr splits
  }
}

# connections; a register's old data net is kept aside for the sweep, and
# every net that gains or loses a pin is routed again
foreach fields $lines {
  switch [lindex $fields 0] {
    connect {
      set net [source_net {*}[lrange $fields 3 end]]
      [find_iterm [find_inst [lindex $fields 1]] [lindex $fields 2]] connect $net
      lappend touched [$net getName]
    }
    data {
      set inst [find_inst [lindex $fields 1]]
      set iterm [find_iterm $inst [lindex $fields 2]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm disconnect
      }
      set net [source_net {*}[lrange $fields 3 end]]
      $iterm connect $net
      lappend touched [$net getName]
      if {[lsearch -exact $registers [$inst getName]] < 0} {
        lappend changed [$inst getName]
      }
    }
    move {
      set iterm [find_iterm [find_inst [lindex $fields 1]] [lindex $fields 2]]
      set old [$iterm getNet]
      $iterm disconnect
      set net [source_net {*}[lrange $fields 3 end]]
      $iterm connect $net
      lappend touched [$old getName] [$net getName]
      incr moves
    }
  }
}

# reports
set file [open $::env(STAGE_DIR)/import.rpt w]
puts $file "registers_new [llength $registers]"
puts $file "registers_changed [llength [lsort -unique $changed]]"
puts $file "gates_added [llength $added]"
puts $file "ties_added $ties"
puts $file "nets_split $splits"
puts $file "loads_moved $moves"
close $file
set file [open $::env(STAGE_DIR)/old_nets.rpt w]
puts $file [join [lsort -unique $old_nets] \n]
close $file
write_nets $::env(STAGE_DIR)/touched.rpt [concat $touched $old_nets]
set file [open $::env(STAGE_DIR)/added.rpt w]
puts $file [join [concat $registers $added $tie_names] \n]
close $file
puts "import: [llength $registers] registers and [llength $added] gates added, [llength [lsort -unique $changed]] registers rewired, $splits nets split, $moves loads moved"

save_stage
