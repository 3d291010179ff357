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
report_clock_latency -digits 1
write_timing_model -library_name dvs_tile_$corners -cell_name dvs_tile $::env(OUTPUT)
