# Repair on the routed database

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/report_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUTPUT)]
set block [ord::get_db_block]

# Time the routed database on its extraction
# The SPEF is read after the constraints, as in the final stage.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  constraints_on_parasitics $spef
}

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

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

time_extracted $reports/eco_before.spef
report_corners routed
lassign [worst_slacks] setup_before hold_before
set electrical_before [electrical_violations]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}] $electrical_before]
report_check_types -max_slew -max_capacitance -violators

# Pass a clean database through unchanged
if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  file mtime $::env(OUTPUT) [clock seconds]
  exit
}

# Swap the drivers of slewing nets to SLVT
# The SLVT twin of a cell has the same footprint and pins, so the wires stay
# as they are and no routing follows. Where this clears every violation and
# slack holds, the stage ends here.
proc slewing_drivers {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set drivers [dict create]
  foreach line $lines {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

if {$setup_before >= 0 && $hold_before >= 0} {
  set db [ord::get_db]
  set swapped 0
  set swaps {}
  foreach name [slewing_drivers $reports/eco_slew_before.rpt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    puts "eco: $name $master to $twin"
    $inst swapMaster $twin_master
    lappend swaps [list swap [$inst getName] $twin]
    incr swapped
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $reports/eco_before.spef
  }
  lassign [worst_slacks] setup_swapped hold_swapped
  set electrical_swapped [electrical_violations]
  puts [format "eco: %d drivers swapped to SLVT, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
    $swapped [expr {1e12 * $setup_swapped}] [expr {1e12 * $hold_swapped}] $electrical_swapped]
  if {$swapped > 0 && $setup_swapped >= 0 && $hold_swapped >= 0 && $electrical_swapped == 0} {
    report_corners swapped
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # Apply the swaps to the routed database in a session of its own
    # Extraction drops the router's patch wires from the database in memory,
    # so a database written after it lacks wires that the GDS then misses.
    set file [open $reports/eco_swaps.tcl w]
    puts $file [join $swaps \n]
    close $file
    exec env SWAPS=$reports/eco_swaps.tcl openroad -no_init -no_splash -exit flow/scripts/eco_swap.tcl >@ stdout 2>@ stderr
    exit
  }
}

# Record each net's pins and each cell's master and place
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

# Lock the placed cells, so that legalization moves only new and resized ones
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair slew, setup and hold
# Slew and capacitance are repaired with ECO_SLEW_MARGIN percent of margin
# (10 unless set), because the nets that the router lays again come out a
# little different: on the tile, 9 pins over the limit by up to 1.6 ps
# became 27 after the second routing, and on the top 120 became 36, up to
# 40 ps over. Setup is repaired with ECO_SETUP_MARGIN ps (0 unless set): on
# the top, sign-off's extraction read the worst path 19 ps slower than the
# flow's own.
# Hold buffers stay out of SLVT, whose share is capped and which gains them nothing.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
global_route -start_incremental

# Release scan_en from its case analysis for the slew repair where the stage
# asks (ECO_SCAN_ENABLE=1), since sign-off's electrical check covers its tree
set scan_enable [expr {[info exists ::env(ECO_SCAN_ENABLE)] && $::env(ECO_SCAN_ENABLE)}]
if {$scan_enable} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin {*}[expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]
if {$scan_enable} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized resized cells free to move"
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Count the nets whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    incr touched
  }
}
puts "eco: $touched nets changed"
global_route -end_incremental {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : {}}]
check_placement -verbose
global_connect
report_cell_mix eco

# Route every signal net again in detail along its guides
# With the other nets' wires kept, this router routed every net a second time
# over its old wires (306,223 violations in the first pass on the tile), so
# all signal wires are taken off and only the guides are kept.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
set rerouted [file rootname $::env(OUTPUT)]_rerouted.odb
write_db $rerouted

# Keep the repair only where it made slack no worse, or the misses smaller
# The rerouted database is timed in a session of its own. Timed in this
# session after the routing, the top's repair was judged worse and dropped,
# where a session of its own read it better on setup, hold and slew.
set judgement $reports/eco_after.txt
exec env INPUT=$rerouted SPEF=$reports/eco_after.spef JUDGEMENT=$judgement \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/scripts/eco_judge.tcl >@ stdout 2>@ stderr
set file [open $judgement]
lassign [read $file] setup_after hold_after electrical_after
close $file
puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup_after}] [expr {1e12 * $hold_after}] $electrical_after]
# A repair that worsens setup or hold by more than 2 ps is still kept where
# the two misses together shrink and slew and capacitance violations do not
# grow: built from a clean checkout with 8 threads, the second pass's top
# reached setup -35.0 ps (from -32.0), hold -3.3 ps (from -23.0) and 39
# violations (from 129), and the stage had kept the database without repair.
set worse [expr {min($setup_after, 0) < min($setup_before, 0) - 2e-12 || min($hold_after, 0) < min($hold_before, 0) - 2e-12}]
set better_sum [expr {min($setup_after, 0) + min($hold_after, 0) > min($setup_before, 0) + min($hold_before, 0)}]
if {($worse && !$better_sum) || $electrical_after > $electrical_before} {
  puts "eco: the repair made slack worse, so the routed database is kept"
  file copy -force $::env(INPUT) $::env(OUTPUT)
} else {
  file copy -force $rerouted $::env(OUTPUT)
}
file mtime $::env(OUTPUT) [clock seconds]
