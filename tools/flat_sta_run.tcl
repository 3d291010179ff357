# Flat timing in every mode and corner

# Usage: tclsh tools/flat_sta_run.tcl
# The four sessions run side by side on one thread each. TOP_NETLIST,
# TOP_SPEF, TILE_NETLIST and TILE_SPEF pass through to tools/flat_sta.tcl,
# and FLAT_STA_OUT moves the reports from build/flat_sta.

set output [expr {[info exists ::env(FLAT_STA_OUT)] ? $::env(FLAT_STA_OUT) : "build/flat_sta"}]
set sessions {func slow func fast shift slow shift fast}
set pending 0
set started [clock seconds]

proc collect {channel name} {
  global logs pending finished statuses
  if {[gets $channel line] >= 0} {
    puts $logs($name) $line
    if {[regexp {^(flat |FLAT |Error)} $line]} {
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
  set finished($name) [clock seconds]
  puts "flat run: $name finished ($statuses($name)) after [expr {$finished($name) - $::started}] s"
  incr pending -1
}

# Start the sessions
foreach {mode corner} $sessions {
  set name "$mode $corner"
  set folder $output/${mode}_$corner
  file mkdir $folder
  set ::env(MODE) $mode
  set ::env(CORNER) $corner
  set ::env(OUTPUT) $folder
  set logs($name) [open $folder/flat_sta.log w]
  set channel [open "| sta -no_init -no_splash -threads 1 -exit tools/flat_sta.tcl 2>@1" r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list collect $channel $name]
  incr pending
  puts "flat run: $name started, log $folder/flat_sta.log"
}
while {$pending > 0} {
  vwait pending
}

# Summarize each session from its log
set failures 0
set violated 0
puts "flat run: summary"
foreach {mode corner} $sessions {
  set name "$mode $corner"
  set log $output/${mode}_$corner/flat_sta.log
  set channel [open $log]
  set text [read $channel]
  close $channel
  set lines [regexp -all -inline -line {^FLAT (?:TIMING|func|shift) .*$} $text]
  set verdict [regexp -inline -line {^FLAT TIMING (MET|VIOLATED) .*$} $text]
  if {$statuses($name) ne "ok" || [llength $verdict] == 0} {
    incr failures
    set error [regexp -inline -line {^FLAT TIMING ERROR .*$} $text]
    if {[llength $error] > 0} {
      puts [lindex $error 0]
    } else {
      puts "FLAT TIMING ERROR $name: session $statuses($name) without a verdict, see $log"
    }
    continue
  }
  foreach line $lines {
    puts $line
  }
  if {[string match "FLAT TIMING VIOLATED *" [lindex $verdict 0]]} {
    incr violated
  }
}
puts "flat run: [expr {[llength $sessions] / 2}] sessions in [expr {[clock seconds] - $started}] s, $failures failed, $violated violated"

# Fail on a violation as on a failed session
if {$failures == 0 && $violated == 0} {
  puts "FLAT TIMING PASS: met in every mode and corner"
} else {
  puts "FLAT TIMING FAIL: $violated sessions violated, $failures failed"
}
exit [expr {$failures > 0 || $violated > 0}]
