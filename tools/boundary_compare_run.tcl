# Tile boundary paths, views beside flat timing

# Usage: tclsh tools/boundary_compare_run.tcl
# At most three sessions run side by side on one thread each. TOP_NETLIST,
# TOP_SPEF, TILE_NETLIST, TILE_SPEF and TILE_VIEWS pass through to
# tools/boundary_compare.tcl, and BOUNDARY_OUT moves the results from
# build/boundary.

set output [expr {[info exists ::env(BOUNDARY_OUT)] ? $::env(BOUNDARY_OUT) : "build/boundary"}]
set sessions {flat slow flat fast views slow views fast}
set parallel 3
set running 0
set started [clock seconds]
file mkdir $output

proc collect {channel name} {
  global logs running statuses
  if {[gets $channel line] >= 0} {
    puts $logs($name) $line
    if {[regexp {^(boundary |BOUNDARY |Error)} $line]} {
      puts $line
    }
    return
  }
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set statuses($name) [expr {[catch {close $channel}] ? "failed" : "ok"}]
  close $logs($name)
  puts "boundary run: $name finished ($statuses($name)) after [expr {[clock seconds] - $::started}] s"
  incr running -1
}

# Run the sessions, three at a time
foreach {timing corner} $sessions {
  while {$running >= $parallel} {
    vwait running
  }
  set name "$timing $corner"
  set ::env(TIMING) $timing
  set ::env(CORNER) $corner
  set ::env(OUTPUT) $output
  set logs($name) [open $output/${timing}_$corner.log w]
  set channel [open "| sta -no_init -no_splash -threads 1 -exit tools/boundary_compare.tcl 2>@1" r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list collect $channel $name]
  incr running
  puts "boundary run: $name started, log $output/${timing}_$corner.log"
}
while {$running > 0} {
  vwait running
}

# Stop at a failed session
set failures 0
foreach {timing corner} $sessions {
  set name "$timing $corner"
  if {$statuses($name) ne "ok"} {
    incr failures
    puts "BOUNDARY ERROR $name: session failed, see $output/${timing}_$corner.log"
  }
}
puts "boundary run: [expr {[llength $sessions] / 2}] sessions in [expr {[clock seconds] - $started}] s, $failures failed"
if {$failures > 0} {
  exit 1
}

# Join the tables
exit [catch {exec python3 tools/boundary_join.py $output >@ stdout 2>@ stderr}]
