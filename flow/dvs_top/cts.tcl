# Top clock tree and timing repair

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/report_corners.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports [file dirname $::env(OUTPUT)]
set block [ord::get_db_block]

# Estimate clock wires as M6
# The router lays the tree's long wires on M6 and M7: in the tenth pass's
# final layout, 92.5% of the clock nets of 50 to 100 um and 95.9% of those
# over 100 um, and 55.7% of all clock wire, lie there, at 61% and 65% of
# M5's resistance per length. Estimated as M5, the registers' arrivals at
# this stage differed from the final extraction by 14.1 ps (standard
# deviation), and the port registers balanced here came out up to 39.4 ps
# early in the final layout.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
report_cell_mix placed

# Take the SRAM clock gates off the clock net
# Each SRAM is clocked by a clock gate of its own. Left on the net, the gate
# and its SRAM would go on the macro tree with the tiles and be clocked ahead
# of the registers that drive the SRAM's inputs. The gates join the register
# tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked by a clock gate"
  }
  if {[[$gate findITerm CLK] getNet] ne $clock_net} {
    error "cts: [$gate getName] is not on the clock net"
  }
  [$gate findITerm CLK] disconnect
  lappend sram_gates $gate
}
puts "cts: [llength $sram_gates] SRAM clock gates held off the tree"

# Build the tree
# The tiles' clock pins carry their insertion delay in the views
# (min_clock_tree_path and max_clock_tree_path), which the builder allows for,
# so the tiles' registers are balanced with the top's.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Find the leaf buffers of the ungated register tree
# A leaf drives flip-flop clock pins and reaches the clock port through
# buffers alone.
proc ungated {net port_net} {
  while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[string match {*DFF*} [[[$iterm getInst] getMaster] getName]] ||
        [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [ungated $net $clock_net]} {
    lappend leaves [list $inst $net]
  }
}
if {[llength $leaves] == 0} {
  error "cts: no leaf buffer of the register tree found"
}
puts "cts: [llength $leaves] leaf buffers on the ungated tree"

# Give each SRAM clock gate a drive of four and move it beside its SRAM's pin
# The SRAM clock pin and its wire load the gate with about 40 fF, under
# which the single-drive gate's output slewed to 660 ps and clocked the ring
# 480 ps after its data registers.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set row_height [ord::microns_to_dbu 0.27]
set core [$block getCoreArea]
foreach gate $sram_gates {
  set sram ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      set sram $iterm
    }
  }
  lassign [$sram getAvgXY] ok px py
  $gate swapMaster $strong_gate
  set box [[$sram getInst] getBBox]
  set gap [ord::microns_to_dbu 0.5]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set x [expr {max([$core xMin], $px - [$strong_gate getWidth] - $gap)}]
  } else {
    set x [expr {min([$core xMax] - [$strong_gate getWidth], $px + $gap)}]
  }
  set y [expr {[$core yMin] + ($py - [$core yMin]) / $row_height * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Hang each SRAM clock gate on the nearest leaf
foreach gate $sram_gates {
  lassign [[$gate findITerm CLK] getAvgXY] ok x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best buffer net
  [$gate findITerm CLK] connect $net
  puts [format "cts: %s on %s, %.1f um away" [$gate getName] [$buffer getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Upsize the clock drivers that slew most
source flow/dvs_top/clock_slew.tcl
repair_clock_slew 55 2
buffer_far_clock_sinks 60 BUFx4_ASAP7_75t_L

# Drive each tile's clock pin from a buffer beside it
# Inside a tile the pin's net ends at the tile's two first clock buffers, so
# a path inside the tile has its launch and capture clocks part at the end
# of the top's last clock wire. A long wire there is derated early on one
# branch and late on the other, and reconvergence pessimism removal, which
# stops at the wire's driver, does not take it back: 147 um into u_tile_1
# cost 6.4 ps of hold in flat timing (runs/sixth-pass.rst). With a buffer at
# the pin the long wire ends at one input and is common to both branches.
# The buffer sits just outside the tile's edge at the pin, and is kept from
# removal and resizing by the later repairs.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dvs_tile"} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] \
    -load_pins [get_pins $name/clk] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  # insert_buffer may add a number to the names given, so take the pin's new driver
  set buffer ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
    error "no clock buffer found on $name/clk after insert_buffer"
  }
  lassign [$pin getAvgXY] ok x y
  set box [$inst getBBox]
  set height [[$buffer getMaster] getHeight]
  set width [[$buffer getMaster] getWidth]
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set buffer_y [expr {[$box yMax] + $height}]
  } else {
    set buffer_y [expr {[$box yMin] - 2 * $height}]
  }
  $buffer setLocation [expr {$x - $width / 2}] $buffer_y
  $buffer setPlacementStatus PLACED
  # Connect its supplies first: global connections skip a cell kept untouched
  global_connect
  $buffer setDoNotTouch 1
  puts [format "cts: %s drives %s/clk from (%.1f, %.1f) um" [$buffer getName] $name \
    [ord::dbu_to_microns [expr {$x - $width / 2}]] [ord::dbu_to_microns $buffer_y]]
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_cell_mix tree
report_corners tree
report_clock_latency -digits 1 > $reports/tree_latency.txt

# Clock the spine and sequencer registers later
# Near the tree's root at the spine's centre, they were clocked 125 to 129 ps
# ahead of the mean register, which left the candidate inputs' paths into the
# sequencer 21 ps short. A buffer between each of their leaf nets and them
# delays them, since the paths out to the tiles had 188 ps to spare.
set spine_loads [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {u_spine.*} $name] && ![string match {u_sequencer.*} $name]} {
    continue
  }
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    continue
  }
  dict lappend spine_loads [[$clock_term getNet] getName] "$name/CLK"
}
set index 0
dict for {net pins} $spine_loads {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $pins] \
    -buffer_name spine_clock_delay_$index -net_name spine_clock_$index
  puts "cts: [llength $pins] clock pins of $net moved behind spine_clock_delay_$index"
  incr index
}
detailed_placement
estimate_parasitics -placement
report_corners spine

# Clock the early port registers later and the late ones earlier, three rounds
source flow/dvs_top/port_balance.tcl
balance_port_registers 20 3 BUFx4_ASAP7_75t_L
report_corners ports

# Repair setup
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
report_cell_mix setup

# Repair hold with the margin that flat timing needs
# SLVT is barred here, because hold buffers gain nothing from speed.
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
report_cell_mix hold

# Legalize
detailed_placement
# No mirroring pass here: optimize_mirroring gave a different result in each
# run of this stage from the same placed database (8,778 to 8,781 cells
# mirrored), and the difference grew to a hold miss by the last repair.
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_cell_mix cts
report_design_area
report_corners cts
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT)
