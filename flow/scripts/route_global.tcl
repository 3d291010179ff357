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
# A stage may add router and slew repair options (GLOBAL_ROUTE_ARGS,
# REPAIR_DESIGN_ARGS) and widen the legalizer's search (DPL_MAX_DISPLACEMENT,
# in um).
set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : {}}]
set repair_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]
set placement_args {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  set placement_args [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose {*}$route_args
estimate_parasitics -global_routing
report_corners global

# Keep the routed database before the repair, with its worst slacks
proc worst_slacks {} {
  set setup 1.0
  set hold 1.0
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max])}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min])}]
  }
  return [list $setup $hold]
}
set unrepaired [file rootname $::env(OUTPUT)]_unrepaired.odb
write_db $unrepaired
lassign [worst_slacks] setup_before hold_before

# Leave the repair to the stage after detailed routing where the stage asks
if {[info exists ::env(SKIP_GLOBAL_REPAIR)] && $::env(SKIP_GLOBAL_REPAIR)} {
  puts "global: repair skipped"
  write_guides [file rootname $::env(OUTPUT)].guide
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  file copy -force $unrepaired $::env(OUTPUT)
  exit
}

# Repair slew, then setup and hold, on the routed estimates
# Each repair is legalized inside an incremental routing, which reroutes only
# the nets that repair and legalization touched. A second full routing after
# the repair left routes that missed moved pins at the top (EST-0026), with
# estimated slews of 1.6 ns.
repair_design {*}$repair_args
global_route -start_incremental
detailed_placement {*}$placement_args
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt {*}$route_args
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
report_cell_mix setup
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
global_route -start_incremental
detailed_placement {*}$placement_args
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt {*}$route_args
check_placement -verbose
global_connect

# Report at global route
estimate_parasitics -global_routing
report_cell_mix global
report_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Keep the repair only where it did not make slack worse
lassign [worst_slacks] setup_after hold_after
puts [format "global: worst setup %.1f ps before the repair, %.1f after; worst hold %.1f before, %.1f after" \
  [expr {1e12 * $setup_before}] [expr {1e12 * $setup_after}] [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]
if {$setup_after < $setup_before - 10e-12 || $hold_after < $hold_before - 10e-12} {
  puts "global: the repair made slack worse, so the database before it is kept"
  file copy -force $unrepaired $::env(OUTPUT)
} else {
  write_guides [file rootname $::env(OUTPUT)].guide
  write_db $::env(OUTPUT)
}

