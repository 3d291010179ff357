# Global routing and repair on its estimates

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/report_corners.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUTPUT)]

# Reserve track capacity, most on the lower layers
# M2 also carries the rails, and the pins of dense cells crowd it.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2

# Route globally
# The router stops on overflow, which leaves detailed routing unstarted.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global

# Repair slew and timing on the routed estimates
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
report_cell_mix setup
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
detailed_placement

# Route globally again after the repair
# At the top, the incremental router left nets of the repaired cells with
# slews of 1.6 ns where placement estimates gave 130 ps, and slack fell from
# -50 to -597 ps. A full second pass costs about four minutes there.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
global_connect

# Report at global route
estimate_parasitics -global_routing
report_cell_mix global
report_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides [file rootname $::env(OUTPUT)].guide
write_db $::env(OUTPUT)

