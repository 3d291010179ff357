# Timing repair on the routed database

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/report_corners.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUTPUT)]
set block [ord::get_db_block]

# Time the routed wires as extracted
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $reports/routed.spef
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
report_corners routed

# Note every cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair setup and then hold, the changed nets on estimates
# Extraction read up to 56 ps worse than global routing on the pair
# scheduler's select fanout, which the repair at global route had met.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
report_cell_mix setup
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
detailed_placement
check_placement -verbose

# Unroute the nets of every new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets unrouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# Route the changed nets in detail
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
report_cell_mix eco
write_db $::env(OUTPUT)

# Report on the wires as extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
report_corners eco
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
