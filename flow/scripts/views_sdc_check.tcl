source $::env(FLOW_SCRIPTS)/load.tcl

set sdc $::env(VIEWS_SDC)
set reference $::env(VIEWS_SDC_REFERENCE)
set out $::env(VIEWS_SDC_CHECK)
set tolerance 0.0005
set failures {}
set notes {}

foreach file [list $sdc $reference.rpt $reference.sdc $::env(VIEWS_SPEF)] {
  if {![file exists $file]} {
    error "views_sdc_check: $file not found"
  }
}
read_spef $::env(VIEWS_SPEF)

# the file must stand alone
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  foreach {pattern reason} {
    {(^|[\s;\[])source\s} "sources a file"
    {mean_arrival|clock_arrival} "calls a procedure of the sign-off scripts"
    {-reference_pin} "counts from a register's clock pin"
    {::env|\$env|/opt/|/work/|/var/|/home/|/tmp/} "names the machine"
  } {
    if {[regexp -- $pattern $line]} {
      lappend failures "line $number $reason: [string trim $line]"
    }
  }
}

# read back without a message
utl::redirectStringBegin
set read_failed [catch {read_sdc $sdc} message]
set messages [utl::redirectStringEnd]
if {$read_failed} {
  lappend failures "read_sdc failed: $message"
}
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "read_sdc: [string trim $line]"
  }
}

# the same worst slack as the project constraints

source $::env(FLOW_SCRIPTS)/slack_figures.tcl

proc worst_at_port {group delay} {
  set path [lindex [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return 0
  }
  return [expr {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]}]
}

set figures [slack_figures]

set handle [open $reference.rpt]
set expected [string trim [read $handle]]
close $handle
set rows {}
foreach line [split $expected \n] {
  lassign $line group - setup - hold
  dict set rows $group [list $setup $hold]
}
foreach line [split $figures \n] {
  lassign $line group - setup - hold
  if {![dict exists $rows $group]} {
    lappend failures "$group has no figure from the project constraints"
    continue
  }
  lassign [dict get $rows $group] expected_setup expected_hold
  foreach {side value wanted} [list setup $setup $expected_setup hold $hold $expected_hold] {
    if {$value eq "none" || $wanted eq "none"} {
      if {$value ne $wanted} {
        lappend failures "$group $side: $value, against $wanted from the project constraints"
      }
    } elseif {$group in {inputs outputs}} {
      # with plain numbers the timer credits no clock path shared with the
      # register that the budget counted from, so port paths may only lose
      if {$value > $wanted + $tolerance} {
        lappend failures "$group $side: $value, above $wanted from the project constraints"
      } elseif {abs($value - $wanted) > $tolerance} {
        lappend notes [format "%s %s: %s, %.4f ns below the project constraints" $group $side $value [expr {$wanted - $value}]]
      }
    } elseif {abs($value - $wanted) > $tolerance} {
      if {$group ne "all" && $value < $wanted && [worst_at_port $group [expr {$side eq "setup" ? "max" : "min"}]]} {
        lappend notes [format "%s %s: %s, %.4f ns below the project constraints on a port path" $group $side $value [expr {$wanted - $value}]]
      } else {
        lappend failures "$group $side: $value, against $wanted from the project constraints"
      }
    }
  }
  dict unset rows $group
}
foreach group [dict keys $rows] {
  lappend failures "$group of the project constraints has no figure here"
}

# the same constraints as the project's, as the timer holds them; port delays
# differ in their value and reference only

proc constraint_lines {file} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set lines {}
  foreach line [split $text \n] {
    set line [string trim [regsub -all {\s+} $line " "]]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
      regsub {^(set_\w+) \S+ } $line {\1 DELAY } line
    }
    lappend lines $line
  }
  return [lsort $lines]
}

write_sdc -no_timestamp $out.sdc
set written [constraint_lines $out.sdc]
set wanted [constraint_lines $reference.sdc]
if {$written ne $wanted} {
  set missing 0
  set extra 0
  foreach line $wanted {
    if {[lsearch -exact -sorted $written $line] < 0} {
      if {[incr missing] <= 5} {
        lappend failures "missing from the read-back constraints: $line"
      }
    }
  }
  foreach line $written {
    if {[lsearch -exact -sorted $wanted $line] < 0} {
      if {[incr extra] <= 5} {
        lappend failures "not in the project constraints: $line"
      }
    }
  }
  if {$missing == 0 && $extra == 0} {
    lappend failures "the read-back constraints differ in their count from the project's"
  }
}

set handle [open $out w]
puts $handle $figures
puts $handle ""
foreach note $notes {
  puts $handle "note: $note"
}
if {[llength $failures] == 0} {
  puts $handle "pass: [file tail $sdc] reads back without messages, gives the project's slack and holds its constraints"
} else {
  puts $handle [join [lmap failure $failures {string cat "fail: " $failure}] \n]
}
close $handle

if {[llength $failures] > 0} {
  puts [join $failures \n]
  error "views_sdc_check: [file tail $sdc] fails [llength $failures] checks"
}
puts "views_sdc_check: [file tail $sdc] passes"
