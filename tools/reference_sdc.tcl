# The top's constraints with the port budgets' register written out
#
# The constraints take the register nearest the mean clock arrival
# (at_mean_arrival, from the sign-off tool's helper) as the reference of every
# port budget. The top's own timing, which sees the tiles as macros, takes the
# mean over the top's registers; a flat session sees the tiles' 32,096
# registers as well, whose clock arrives earlier, and takes an earlier
# register, so that its port paths are timed against other budgets (26.6 ps
# at FF and 50.9 ps at SS on the sixth pass, runs/sixth-pass.rst). The
# integration notes (Timing) tell a parent's own tools to write the register
# out instead; reference_sdc does that for the project's checks.
#
# reference_sdc SDC REFERENCE COPY: REFERENCE is a file whose one line names
# the register's clock pin, as tools/port_reference.tcl writes it. The copy of
# SDC at COPY has its one line 'set outside [at_mean_arrival clk]' replaced by
# the same words with that pin, and by what at_mean_arrival also does: once
# the tree is built (::clock_tree_built), it sets the clock propagated, and
# the constraints rely on that. Returns the pin's name. A missing or empty
# file, a second line, or an SDC without exactly one such line is an error.

proc reference_sdc {sdc reference copy} {
  if {![file readable $reference]} {
    error "no port reference file $reference"
  }
  set file [open $reference]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] != 1 || [string trim [lindex $lines 0]] eq ""} {
    error "$reference must hold exactly one register clock pin, not [llength $lines] lines"
  }
  set pin [string trim [lindex $lines 0]]
  if {[regexp {[\s\{\}]} $pin]} {
    error "$reference: '$pin' is not a pin name"
  }
  if {![file readable $sdc]} {
    error "no constraints file $sdc"
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  set found 0
  set out {}
  foreach line [split $text \n] {
    if {[string trim $line] eq {set outside [at_mean_arrival clk]}} {
      incr found
      lappend out {if {[info exists ::clock_tree_built] && $::clock_tree_built} {set_propagated_clock [get_clocks clk]}}
      lappend out "set outside \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"
    } else {
      lappend out $line
    }
  }
  if {$found != 1} {
    error "$sdc has $found lines 'set outside \[at_mean_arrival clk\]', not one"
  }
  file mkdir [file dirname $copy]
  set file [open $copy w]
  puts -nonewline $file [join $out \n]
  close $file
  return $pin
}
