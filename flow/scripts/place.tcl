# Placement

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/scan.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUTPUT)]

# Remove the synthesis buffers, which the placer's repair redoes
remove_buffers
report_cell_mix place

# Place the spare clusters on a grid of six columns by four rows
source flow/scripts/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set pitch_x [expr {[ord::dbu_to_microns [$core dx]] / 6}]
set pitch_y [expr {[ord::dbu_to_microns [$core dy]] / 4}]
set clusters {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 6} {incr column} {
    lappend clusters [list r${row}c${column} \
      [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($row + 0.5) * $pitch_y}]]
  }
}
place_spares $clusters $reports/spare_clusters.txt

# Place globally, timing driven
# The target density leaves a fifth of the free area above the lower bound,
# as the stock flow does. The placer's own repair only weights the nets and is
# then dropped, because when kept it left 7,700 buffers for the same slack.
set lower [gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1]
set density [expr {$lower + 0.2 * (1.0 - $lower) + 0.01}]
puts [format "place: target density %.3f, lower bound %.3f" $density $lower]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density \
  -pad_left 1 -pad_right 1

# Stitch the scan chains by location
scan_stitch 4 $reports/scan_chains.txt

# Buffer the ports and repair slew, capacitance and fanout
# Both commands pass over a net held by case analysis, which would leave the
# scan_en port driving every scan flop. It is released while they run.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement

# Repair setup, then the slew that it leaves, and legalize again
# LVT maps the logic, so SLVT cells come in only through repair, here and in
# the repair stages on the routed database. make check-slvt holds the final
# share to the 28% cap.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report slack, ideal clocks at the slow corner
estimate_parasitics -placement
report_cell_mix place
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT)

# Save a picture of the cells
save_image -width 480 -display_option {Layers/* false} -display_option {Nets/* false} \
  $reports/[file rootname [file tail $::env(OUTPUT)]].png
