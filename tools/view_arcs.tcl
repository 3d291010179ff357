# Tile alone: earliest and latest clock-to-output of every output, derated

# Usage: CORNER=fast CLOCK_TRANSITION=27 OUTPUT=file.tsv sta -no_init -exit tools/view_arcs.tcl
# The tile's final netlist and SPEF are timed with the tile's functional
# constraints without set_driving_cell, as the views are written, and under the
# constraints' derates, as flat timing derates the tile's paths, with the clock
# driven at CLOCK_TRANSITION ps and every output loaded with LOAD fF (the first
# point of the views' load tables). For each output and each edge the earliest
# and the latest arrival are written, one line each:
#   output edge earliest latest
# tools/view_arcs.py sets them beside the views' clock-to-output arcs.
# TILE_NETLIST, TILE_SPEF and TILE_SDC override the final views.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "VIEW ARCS ERROR: $message"
  exit 1
}

proc run {script} {
  if {[catch {uplevel 1 $script} message]} {
    fail $message
  }
}

foreach name {CORNER CLOCK_TRANSITION OUTPUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "corner must be slow, typical or fast"
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set load [setting LOAD 1.44]
set netlist [setting TILE_NETLIST build/dvs_tile/final/dvs_tile.v]
set spef [setting TILE_SPEF build/dvs_tile/final/dvs_tile.spef]
set sdc [setting TILE_SDC constraints/dvs_tile.func.sdc]

# Collect the kit's libraries as tools/flat_sta.tcl does
set lib_dir [setting FLOW_HOME ""]/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {L R SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_*.lib*]
    if {[llength $found] == 0} {
      fail "no $family ${flavour}VT $tag library in $lib_dir"
    }
    lappend libs {*}$found
  }
}
foreach file [list {*}$libs $netlist $spef $sdc /opt/signoff/sdc.tcl] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

suppress_msg 1212
foreach lib $libs {
  run {read_liberty $lib}
}
run {read_verilog $netlist}
run {link_design dvs_tile}

# Read the constraints without the port drivers, as the views are written
set file [open $sdc]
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
run {read_sdc $copy}
run {read_spef $spef}
run {set_input_transition $::env(CLOCK_TRANSITION) [get_ports clk]}
run {set_load $load [all_outputs]}

# Earliest and latest arrival of each edge at each output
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
puts "view arcs: $corner, $count outputs, clock at $::env(CLOCK_TRANSITION) ps, load $load fF, written to $::env(OUTPUT)"
