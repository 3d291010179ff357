# Each output's latest path of the routed top, underated, split at the port net
# Usage: INPUT=final.odb SPEF=final.spef SDC=func.sdc CORNERS=slow \
#          MACRO_LIBS_SLOW="sram libs, tile view" OUTPUT=file.tsv \
#          openroad -exit tools/port_wires.tcl
# The top is loaded as tools/view_arcs_top.tcl loads it (constraints without
# set_driving_cell, extracted wires, LOAD fF on every output), and the derates
# are then removed, as the timing model writer leaves them out. For each
# output and edge one line:
#   output edge port_arrival driver_pin driver_arrival wire_delay
# where the driver is the last cell output on the path and wire_delay the
# delay from it to the port. tools/port_wire_gaps.py compares the lines with
# the Liberty models' arcs. An output without a path, or a report that does
# not parse, stops with an error.
proc fail {message} {
  puts "PORT WIRES ERROR: $message"
  exit 1
}
foreach name {INPUT SPEF SDC CORNERS OUTPUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(INPUT) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
set load [expr {[info exists ::env(LOAD)] ? $::env(LOAD) : 1.44}]
if {[catch {
  read_db $::env(INPUT)
  source flow/scripts/load.tcl
  set file [open $::env(SDC)]
  set constraints [read $file]
  close $file
  set copy [file rootname $::env(OUTPUT)].sdc
  set file [open $copy w]
  foreach line [split $constraints \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $file $line
    }
  }
  close $file
  set ::clock_tree_built 1
  read_sdc $copy
  read_spef $::env(SPEF)
  set_load $load [all_outputs]
  unset_timing_derate
} message]} {
  fail $message
}
set out [open $::env(OUTPUT).tmp w]
set count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set report [with_output_to_variable text \
      [list report_checks -${edge}_to $port -path_delay max -format full -digits 2]]
    set rows {}
    foreach line [split $text \n] {
      if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
        lappend rows [list $pin $delay $time]
      }
    }
    set index [lsearch -index 0 -exact $rows $name]
    if {$index < 1} {
      fail "no path to the $edge edge of $name, or its report did not parse"
    }
    lassign [lindex $rows $index] - wire arrival
    lassign [lindex $rows [expr {$index - 1}]] driver - driver_arrival
    puts $out [join [list $name $edge $arrival $driver $driver_arrival $wire] \t]
  }
  incr count
}
close $out
if {$count == 0} {
  fail "no outputs"
}
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "port wires: $::env(CORNERS), $count outputs, load $load fF, written to $::env(OUTPUT)"
