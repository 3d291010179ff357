# The top alone: earliest and latest clock-to-output of every output, derated

# Usage: INPUT=final.odb SPEF=final.spef SDC=func.sdc CORNERS=fast MACRO_LIBS_FAST=... \
#          OUTPUT=file.tsv openroad -exit tools/view_arcs_top.tcl
# The routed top is loaded as flow/scripts/views.tcl loads it to write the
# hand-off Liberty views of one corner: the sign-off constraints without
# set_driving_cell, then the extracted wires. Every output is loaded with
# LOAD fF (the first point of the views' load tables), and the paths keep the
# constraints' derates (the SRAMs' and the tiles' included), as a parent's
# flat timing would derate them. For each output and edge the earliest and the
# latest arrival are written, one line each, as tools/view_arcs.tcl writes
# them for the tile:
#   output edge earliest latest

proc fail {message} {
  puts "VIEW ARCS ERROR: $message"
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
} message]} {
  fail $message
}

# Read the constraints without the port drivers, as the views are written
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
if {[catch {
  read_sdc $copy
  read_spef $::env(SPEF)
  set_load $load [all_outputs]
} message]} {
  fail $message
}

set out [open $::env(OUTPUT).tmp w]
set count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set row [list $name $edge]
    foreach delay {min max} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        fail "no $delay path to the $edge edge of $name"
      }
      lappend row [format %.3f [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]]
    }
    puts $out [join $row \t]
  }
  incr count
}
close $out
if {$count == 0} {
  fail "no outputs"
}
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "view arcs: $::env(CORNERS), $count outputs, load $load fF, written to $::env(OUTPUT)"
