# Top placement

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/scan.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports [file dirname $::env(OUTPUT)]

# Remove the synthesis buffers, which repair redoes
remove_buffers
report_cell_mix place

# Find the spine band between the tile rows
set block [ord::get_db_block]
set spine_y0 0
set spine_y1 [[$block getCoreArea] yMax]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dvs_tile"} {
    continue
  }
  lappend tiles $inst
  if {[$inst getOrient] eq "R0"} {
    set spine_y0 [expr {max($spine_y0, [[$inst getBBox] yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [[$inst getBBox] yMin])}]
  }
}
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]

# Note each row's orientation by its origin
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Place registers in an array of rows, centred on x, from the row at y
# outward (step 1 up, -1 down), fixed until global placement is done
proc place_array {insts x y step per_row} {
  global row_orients
  set block [ord::get_db_block]
  set core_x [[$block getCoreArea] xMin]
  set site [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.27]
  set width 0
  foreach inst $insts {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  set left [expr {$x - $per_row * $width / 2}]
  set left [expr {$core_x + ($left - $core_x) / $site * $site}]
  set index 0
  foreach inst $insts {
    set row_y [expr {$y + $step * ($index / $per_row) * $row_height}]
    if {![dict exists $row_orients $row_y]} {
      error "place: no row at [ord::dbu_to_microns $row_y] um for [$inst getName]"
    }
    $inst setOrient [dict get $row_orients $row_y]
    $inst setLocation [expr {$left + ($index % $per_row) * $width}] $row_y
    $inst setPlacementStatus FIRM
    incr index
  }
  return $insts
}

# Collect the spine and result capture registers by their names
set spine_registers {}
set captures {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_spine.*} $name] || [regexp {^u_sequencer\.(enable|reset)_spine} $name]} {
    lappend spine_registers $inst
  } elseif {[regexp {^u_sorter\.g_capture\[(\d+)\]\.(record|valid)} $name -> tile]} {
    dict lappend captures $tile $inst
  }
}

# Place the spine registers at the centre of the spine
# Left free, the placer pulls the operand register west toward the feeders,
# and the operand bus then reaches the east tiles late.
set row_height [ord::microns_to_dbu 0.27]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set rows 6
set spine_row [expr {[$core yMin] + ($spine_mid - [$core yMin]) / $row_height * $row_height - $rows / 2 * $row_height}]
set held [place_array $spine_registers $centre $spine_row 1 [expr {([llength $spine_registers] + $rows - 1) / $rows}]]
puts "place: [llength $spine_registers] spine registers at the centre"

# Place each tile's result capture registers beside its result pins
# The sorter's first stage then carries the distance to the centre in a cycle
# of its own, and the result path stays at the tile's edge.
set halo [ord::microns_to_dbu 1.0]
foreach inst $tiles {
  regexp {(\d+)$} [$inst getName] -> tile
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match res_* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] ok x y
      set sum [expr {$sum + $x}]
      incr count
    }
  }
  set x [expr {$sum / $count}]
  if {[$inst getOrient] eq "R0"} {
    set first_row [expr {[$core yMin] + ($spine_y0 + $halo - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
    set step 1
  } else {
    set first_row [expr {[$core yMin] + ($spine_y1 - $halo - [$core yMin]) / $row_height * $row_height - $row_height}]
    set step -1
  }
  lappend held {*}[place_array [dict get $captures $tile] $x $first_row $step 11]
}

# Place the status flag registers beside their pins
# A flag leaves its register for the pin on the east head, and from the
# spine's centre that wire alone missed the output budget.
set flag_registers {}
set pin_x 0
foreach port [get_ports sts_flags*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set register ""
  for {set step 0} {$step < 4 && $register eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set register $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$register eq ""} {
    error "place: no register found behind [get_full_name $port]"
  }
  lappend flag_registers $register
  set pin_x [expr {max($pin_x, [[$bterm getBBox] xMin])}]
}
lappend held {*}[place_array $flag_registers $pin_x [$core yMin] 1 4]
puts "place: [llength $held] spine and capture registers placed by script"

# Place the spare clusters, eight along the spine and seven in the heads
# The east head has two in the strip between the tiles and the ring buffer
# SRAM, one below that SRAM and one above it. The west head has one on the
# spine's line between the north and south table SRAMs, one below them and
# one above them.
source flow/scripts/spares.tcl
set spine_x0 [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
set spine_x1 [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
set pitch [expr {($spine_x1 - $spine_x0) / 8}]
set clusters {}
for {set index 0} {$index < 8} {incr index} {
  lappend clusters [list spine$index [ord::dbu_to_microns [expr {int($spine_x0 + ($index + 0.5) * $pitch)}]] \
    [ord::dbu_to_microns $spine_mid]]
}
set west_x [ord::dbu_to_microns [expr {([$core xMin] + $spine_x0) / 2}]]
set east_x [ord::dbu_to_microns [expr {($spine_x1 + [$core xMax]) / 2}]]
set strip_x [ord::dbu_to_microns [expr {$spine_x1 + [ord::microns_to_dbu 6.0]}]]
set bottom_y [expr {[ord::dbu_to_microns [$core yMin]] + 15.0}]
set top_y [expr {[ord::dbu_to_microns [$core yMax]] - 15.0}]
set middle_y [ord::dbu_to_microns $spine_mid]
lappend clusters [list west0 $west_x $bottom_y] [list west1 $west_x $middle_y] [list west2 $west_x $top_y]
lappend clusters [list east0 $east_x $bottom_y] [list east1 $strip_x [expr {$middle_y - 26.0}]] \
  [list east2 $strip_x [expr {$middle_y + 26.0}]] [list east3 $east_x $top_y]
place_spares $clusters $reports/spare_clusters.txt

# Place globally, timing driven
# The core is mostly tiles and free channels, so a fixed density keeps the
# logic packed along the spine instead of spread to fill the heads.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Stitch the top's own scan chains by location
scan_stitch_east 4 $reports/scan_chains.txt

# Free the hand-placed registers for repair and legalization
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Give each tied pin a tie cell of its own
# Synthesis leaves one tie cell of each kind for the tile numbers across the die.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Build the repeater trees into the tiles
# The SDC holds scan_en by case analysis, which keeps it out of buffering and
# repair, so its 2,800 loads would hang on the port. It is released from here
# until repair is done.
unset_case_analysis [get_ports scan_en]
set ::spine_tree_report $reports/spine_tree.txt
source flow/dvs_top/spine_tree.tcl
build_spine_trees [ord::dbu_to_microns $spine_mid] 60 60

# Buffer the ports and repair slew, capacitance and fanout
# The fanout limit makes repair build trees for scan_en's branches and the
# reset copies instead of chains of slew buffers 3 ns long.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report slack at both corners and the spine budgets at the slow one, with ideal clocks
estimate_parasitics -placement
report_cell_mix place
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/dvs_top/spine_paths.tcl

write_db $::env(OUTPUT)

# Save a picture of the placed cells
# Cells show only from about 0.25 um a pixel.
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Instances/* true} \
  $reports/dvs_top_place.png
