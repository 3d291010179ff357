# The register that the top's own timing counts the port budgets from
# Usage: INPUT=final.odb SPEF=final.spef SDC=mode.sdc CORNERS=slow \
#          MACRO_LIBS_SLOW="sram libs, tile view" OUTPUT=file.txt \
#          openroad -exit tools/port_reference.tcl
# The top is loaded as the sign-off run loads it, one corner a session:
# parasitics, constraints, parasitics again (flow/scripts/load.tcl). The
# tiles are macros, so at_mean_arrival takes the mean over the top's own
# registers. The clock pin it chose is written to OUTPUT, one line, for
# tools/reference_sdc.tcl. No choice, or more than one, is an error.
proc fail {message} {
  puts "PORT REFERENCE ERROR: $message"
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
if {[llength $::env(CORNERS)] != 1} {
  fail "name one corner, not $::env(CORNERS)"
}
if {[catch {
  read_db $::env(INPUT)
  source flow/scripts/load.tcl
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} message]} {
  fail $message
}
set chosen [array names ::clock_arrival::chosen]
if {[llength $chosen] != 1} {
  fail "the constraints chose [llength $chosen] reference registers, not one"
}
set pin [lindex [split [lindex $chosen 0] ,] 1]
set file [open $::env(OUTPUT).tmp w]
puts $file $pin
close $file
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "port reference: $::env(CORNERS), [file tail $::env(SDC)]: $pin, written to $::env(OUTPUT)"
