# One path of the routed top in its own timing, tiles and SRAMs by their views
# Usage: INPUT=final.odb SPEF=final.spef SDC=func.sdc CORNERS=slow \
#          MACRO_LIBS_SLOW="sram libs, tile view" FROM=port_or_pin TO=pin \
#          openroad -exit tools/top_path.tcl
# The top is loaded as the sign-off run loads it: parasitics, constraints, then
# the parasitics once more (flow/scripts/load.tcl, constraints_on_parasitics).
# The register that the port budgets count from is printed, then the path's
# hold and setup reports. A missing file, pin or path stops with an error.
proc fail {message} {
  puts "TOP PATH ERROR: $message"
  exit 1
}
foreach name {INPUT SPEF SDC CORNERS FROM TO} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(INPUT) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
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
foreach name [array names ::clock_arrival::chosen] {
  puts "top path: port budgets count from [lindex [split $name ,] 1]"
}
set from [get_ports -quiet $::env(FROM)]
if {[llength $from] == 0} {
  set from [get_pins -quiet $::env(FROM)]
}
set to [get_pins -quiet $::env(TO)]
if {[llength $from] == 0 || [llength $to] == 0} {
  fail "no pin or port named $::env(FROM) or $::env(TO)"
}
foreach delay {min max} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay]
  if {[llength $ends] == 0} {
    fail "no $delay path from $::env(FROM) to $::env(TO)"
  }
  # Read the slack first: a report frees the path ends found before it
  set slack [expr {[[lindex $ends 0] slack] * 1e12}]
  report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded -digits 1
  puts [format "top path: %s %s slack %.1f ps" $::env(CORNERS) [expr {$delay eq "min" ? "hold" : "setup"}] $slack]
}
