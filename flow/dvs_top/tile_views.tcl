# Tile views for the top

read_db $::env(INPUT)
source flow/scripts/load.tcl

# Write the abstract with every used layer blocked over the whole tile
if {[file extension $::env(OUTPUT)] eq ".lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# Read the tile constraints without the port drivers
# write_timing_model counts the clock port's driver into every arc, which
# makes hold at the top look 25 ps better than in flat timing.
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

# Time the built tree on the extracted wires, or on estimates before routing
# The routed tile's SPEF lies beside its database. A tile from the clock tree
# stage gives views for a trial top, and the placed tile, which has no tree,
# gives views for the top's early runs only.
set spef [file rootname $::env(INPUT)].spef
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $copy
  read_spef $spef
  puts "views: built tree with extracted parasitics from $spef"
} elseif {$tree_buffers > 0} {
  set ::clock_tree_built 1
  read_sdc $copy
  estimate_parasitics -placement
  puts "views: built tree of $tree_buffers buffers with placement estimates"
} else {
  set ::clock_tree_built 0
  read_sdc $copy
  estimate_parasitics -placement
  puts "views: ideal clock with placement estimates"
}

# Drive the clock at the top's tree slew and the data inputs at one table point
# Every point of a view's constraint tables is written in a session of its own.
# The model writer gives scalar checks at the port slews that it finds, and the
# tables are assembled from those files afterwards.
if {[info exists ::env(CLOCK_TRANSITION)]} {
  set_input_transition $::env(CLOCK_TRANSITION) [get_ports clk]
  puts "views: clock transition $::env(CLOCK_TRANSITION) ps"
}
if {[info exists ::env(DATA_TRANSITION)]} {
  set_input_transition $::env(DATA_TRANSITION) [all_inputs -no_clocks]
  puts "views: data input transition $::env(DATA_TRANSITION) ps"
}

# Write this corner's timing model
# The latency report comes after the model, because a report ahead of it
# left the tile constraints' 5 fF port load in the clock-to-output arcs
# (14 ps at the slow corner).
write_timing_model -library_name dvs_tile_$corners -cell_name dvs_tile $::env(OUTPUT)
report_clock_latency -digits 1

# Write each input's setup and hold shift under the tile's own derates
# The model writer leaves out set_timing_derate, so the tile's internal clock
# and data paths reached the top underated, about 19 ps optimistic for setup
# and 10 ps for hold against flat timing. The shift of each input's worst
# slack from underated to derated timing is added to its constraints.
proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    set row {}
    foreach delay {max min} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      lappend row [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : "none"}]
    }
    dict set slacks $name $row
  }
  return $slacks
}
set derated [input_slacks]
unset_timing_derate
set underated [input_slacks]
set file [open $::env(OUTPUT).derates w]
dict for {name row} $derated {
  lassign $row setup hold
  lassign [dict get $underated $name] free_setup free_hold
  if {$setup eq "none" || $free_setup eq "none"} {
    puts $file "$name none none"
  } else {
    puts $file [format "%s %.3f %.3f" $name [expr {$free_setup - $setup}] [expr {$free_hold - $hold}]]
  }
}
close $file
puts "views: derate shifts of [dict size $derated] inputs written to $::env(OUTPUT).derates"
