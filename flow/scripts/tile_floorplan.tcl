# Tile floorplan

source flow/scripts/load.tcl
source flow/scripts/scan.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
report_cell_mix synthesis

# Report the cell area with every flop counted as its scan twin
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "" && $twin ne "NULL"} {
    set master $twin
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set area [expr {$area + $width * $height}]
  incr cells
}

# Take the fixed outline
# The core is 259 rows of 0.27 um by 1,943 sites of 0.054 um, derived in the
# specification (Tile outline). A later RTL change raises utilization
# instead of moving the outline.
set margin 1.08
set core_width 104.922
set core_height 69.930
set die_width 107.082
set die_height 72.090
set core_right [format %.3f [expr {$margin + $core_width}]]
set core_top [format %.3f [expr {$margin + $core_height}]]
puts [format "floorplan: %d cells, %.1f um2 after scan, core %.3f x %.3f um at %.1f%% utilization, die %s x %s um" \
  $cells $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Insert well taps and end caps
# A distance of 25 um keeps every cell well inside the kit's 30 um rule.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Ports matching a pattern, in bit order
proc ports {pattern} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Interleave the operand lanes bit by bit, as the store holds them
set operand [ports op_data*]
set lane [expr {[llength $operand] / 2}]
set slices {}
for {set bit 0} {$bit < $lane} {incr bit} {
  lappend slices [lindex $operand $bit] [lindex $operand [expr {$bit + $lane}]]
}
set west_operand [lrange $slices 0 [expr {$lane - 1}]]
set east_operand [lrange $slices $lane end]

# Group the result, the spine controls and scan around the clock
set centre [concat \
  [ports res_valid] [ports res_data*] \
  [ports op_valid*] [ports op_first] [ports op_cfg] [ports tile_id*] \
  [ports pipe_en] [ports clk] [ports rst_n] \
  [ports scan_en] [ports scan_in*] [ports scan_out*]]
set placed [concat $west_operand $centre $east_operand]
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, [llength $placed] in the pin order"
}

# Place the pins on M5 tracks along the north edge
# The centre group sits at four tracks a pin with the clock on the middle
# track, and the operand bits spread evenly over the rest of the edge.
set track 0.048
set track_offset 0.012
set group_pitch [expr {4 * $track}]
set middle [expr {$die_width / 2}]
set clock_index [lsearch $centre clk]
set centre_west [expr {$middle - $clock_index * $group_pitch}]
set centre_east [expr {$middle + ([llength $centre] - 1 - $clock_index) * $group_pitch}]
set edge_start [expr {$margin + 0.5}]
set edge_end [expr {$die_width - $margin - 0.5}]

set positions {}
set west_pitch [expr {($centre_west - $group_pitch - $edge_start) / ([llength $west_operand] - 1)}]
for {set i 0} {$i < [llength $west_operand]} {incr i} {
  lappend positions [expr {$edge_start + $i * $west_pitch}]
}
for {set i 0} {$i < [llength $centre]} {incr i} {
  lappend positions [expr {$centre_west + $i * $group_pitch}]
}
set east_start [expr {$centre_east + $group_pitch}]
set east_pitch [expr {($edge_end - $east_start) / ([llength $east_operand] - 1)}]
for {set i 0} {$i < [llength $east_operand]} {incr i} {
  lappend positions [expr {$east_start + $i * $east_pitch}]
}

set pin_length 0.192
set pin_y [format %.3f [expr {$die_height - $pin_length / 2}]]
foreach name $placed x $positions {
  set x [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
  place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] $pin_y] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
puts [format "floorplan: %d pins on the north edge, operand pitch %.3f and %.3f um" \
  [llength $placed] $west_pitch $east_pitch]

write_db $::env(OUTPUT)
