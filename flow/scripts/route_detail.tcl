# Detailed routing from the globally routed database
# The guides travel in the database, so the router starts where global
# routing ended, and a stopped run restarts here.

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/report_corners.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUTPUT)]

# Route in detail
# ASAP7 has no antenna rules, so no antenna repair follows.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/antennas.rpt

# Report
report_wire_length -net * -global_route -detailed_route -summary
estimate_parasitics -global_routing
report_corners routed

write_db $::env(OUTPUT)
