# Swap the cells of near-critical paths and slewing drivers to SLVT

# The SLVT twin of a cell has the same footprint and pins, so the routed
# wires stay as they are and the stage needs no routing. It times the routed
# database on its extraction, takes every cell on the data path of each
# endpoint whose slack at any corner is under ECO_SETUP_MARGIN ps and every
# driver of a net over the slew limit, and swaps the LVT and RVT ones to SLVT,
# for up to three rounds. Then the LVT cells of the paths under the hold
# target (ECO_HOLD_TARGET, 0 unless set) that lie on no near-critical setup
# path go to RVT, and so does the startpoint flop of such a path that has no
# cell between its registers. It keeps the swaps only where they reduce the
# sum of the setup misses against the margin and the hold misses against the
# target, and make neither of them nor slew and capacitance worse; the
# database is then written in a session of its own, since extraction drops the
# router's patch wires from the database in memory. Otherwise the input
# passes through unchanged.
#
# On the third pass of the top, the repair stage's second round left the
# candidate inputs' paths into the sequencer 18.2 ps short in the flow's
# extraction, through a BUFx2 wire buffer that drove 36.7 fF with 242 ps of
# slew, and sign-off read the same path 24 ps worse than the flow.

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/report_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUTPUT)]
set block [ord::get_db_block]
set db [ord::get_db]
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $reports/vt_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
proc read_parasitics {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
read_parasitics $reports/vt_before.spef
constraints_on_parasitics $reports/vt_before.spef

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

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master] ||
                [string match {ICG*} $master] || [[$inst getMaster] isBlock]}]
}

# Cells on the data paths of the endpoints under the margin
# A path's pins run from its endpoint back to its startpoint; the walk stops
# at the startpoint register, so clock tree cells are never taken. A path
# with no cell between its two registers gives its startpoint register, in
# a third list.
proc critical_cells {margin {delay max}} {
  set block [ord::get_db_block]
  set cells [dict create]
  set starts [dict create]
  set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $ends {
    set first 1
    set taken 0
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {$first} {
        set first 0
        continue
      }
      set instance [file dirname $name]
      if {$instance eq "."} {
        break
      }
      set inst [find_inst $instance]
      if {$inst eq "NULL"} {
        break
      }
      if {[is_register $inst]} {
        if {!$taken} {
          dict set starts $instance 1
        }
        break
      }
      dict set cells $instance 1
      incr taken
    }
  }
  return [list [llength $ends] [dict keys $cells] [dict keys $starts]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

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

lassign [worst_slacks] setup_before hold_before
set electrical_before [electrical_violations]
puts [format "vt: before, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}] $electrical_before]

set swaps {}
for {set round 0} {$round < 3} {incr round} {
  lassign [critical_cells $margin] endpoints cells
  set candidates [lsort -unique [concat $cells [slewing_drivers $reports/vt_slew_$round.rpt]]]
  # Cells on paths within the hold margin stay as they are: a trial on the
  # third pass's top that swapped them took hold from -1.0 to -7.8 ps
  lassign [critical_cells $::env(HOLD_MARGIN) min] hold_endpoints hold_cells
  set held [dict create]
  foreach name $hold_cells {
    dict set held $name 1
  }
  set swapped 0
  foreach name $candidates {
    if {[dict exists $held $name]} continue
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    lappend swaps [list swap [$inst getName] $twin]
    incr swapped
  }
  read_parasitics $reports/vt_before.spef
  lassign [worst_slacks] setup hold
  puts [format "vt: round %d, %d endpoints under %s ps (%d cells held for hold), %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
    $round $endpoints $margin [dict size $held] $swapped [expr {1e12 * $setup}] [expr {1e12 * $hold}] [electrical_violations]]
  if {$swapped == 0} {
    break
  }
}

# Slow the paths under the hold target to RVT
# ECO_HOLD_TARGET is the hold slack, in ps, that this step aims at (0 unless
# set). It takes the LVT cells of every path under the target that lie on no
# path within ECO_HOLD_ROOM ps (30 unless set) above the setup margin. A path
# with no cell between its registers, such as a scan input wired to the
# register before it in its chain, has only its startpoint register to slow:
# that flop goes to RVT where every path out of it keeps that much setup
# slack above the margin. Up to three rounds.
set hold_target [expr {1e-12 * ([info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0)}]
set hold_room [expr {[info exists ::env(ECO_HOLD_ROOM)] ? $::env(ECO_HOLD_ROOM) : 30}]
proc worst_setup_from {name} {
  set worst 1.0
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay max -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return $worst
}
for {set round 0} {$round < 3} {incr round} {
  lassign [worst_slacks] setup hold
  if {$hold >= $hold_target} {
    break
  }
  lassign [critical_cells [expr {1e12 * $hold_target}] min] hold_endpoints hold_cells hold_starts
  lassign [critical_cells [expr {$margin + $hold_room}]] endpoints setup_cells
  set setup_held [dict create]
  foreach name $setup_cells {
    dict set setup_held $name 1
  }
  set slowed 0
  set flops 0
  foreach name [concat $hold_cells $hold_starts] {
    if {[dict exists $setup_held $name]} continue
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    if {$name in $hold_starts} {
      if {[[$inst getMaster] isBlock] || [string match {ICG*} $master]} continue
      if {[worst_setup_from $name] < 1e-12 * ($margin + $hold_room)} continue
      incr flops
    }
    $inst swapMaster $twin_master
    lappend swaps [list swap [$inst getName] $twin]
    incr slowed
  }
  read_parasitics $reports/vt_before.spef
  lassign [worst_slacks] setup hold
  puts [format "vt: hold round %d, %d endpoints under %.1f ps, %d cells to RVT (%d startpoint flops), worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
    $round $hold_endpoints [expr {1e12 * $hold_target}] $slowed $flops [expr {1e12 * $setup}] [expr {1e12 * $hold}] [electrical_violations]]
  if {$slowed == 0} {
    break
  }
}

# Judge setup against the margin
# Counted against zero, a database that met setup by less than the margin
# had no miss to reduce, and the fourth pass dropped swaps that took its
# worst setup from 4.3 to 20.6 ps.
lassign [worst_slacks] setup_after hold_after
set electrical_after [electrical_violations]
set floor [expr {1e-12 * $margin}]
if {[llength $swaps] > 0 &&
    min($setup_after - $floor, 0) + min($hold_after - $hold_target, 0) > min($setup_before - $floor, 0) + min($hold_before - $hold_target, 0) &&
    $setup_after >= min($setup_before, $floor) && $hold_after >= min($hold_before, $hold_target) &&
    $electrical_after <= $electrical_before} {
  report_corners vt
  report_check_types -max_slew -max_capacitance -violators
  set file [open $reports/vt_swaps.tcl w]
  puts $file [join $swaps \n]
  close $file
  puts "vt: [llength $swaps] swaps kept"
  exec env SWAPS=$reports/vt_swaps.tcl openroad -no_init -no_splash -exit flow/scripts/eco_swap.tcl >@ stdout 2>@ stderr
} else {
  puts "vt: swaps dropped, the input passes through"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  file mtime $::env(OUTPUT) [clock seconds]
}
