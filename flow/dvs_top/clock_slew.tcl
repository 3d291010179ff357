# Upsize clock drivers whose sinks slew

# Each clock buffer or clock gate whose output reaches a clock pin with more
# than CLOCK_SLEW_TARGET ps of slew at the slow corner takes the next drive in
# its ladder. The SRAM gates and the leaves that they hang on carry large
# pin loads, and the tree builder sizes neither for them.
proc clock_slew_ladder {master} {
  set ladders {
    {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
     ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return ""
}

proc worst_clock_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc drives_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

proc repair_clock_slew {target rounds} {
  set db [ord::get_db]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach driver [[ord::get_db_block] getInsts] {
      if {[clock_slew_ladder [[$driver getMaster] getName]] eq "" &&
          ![string match {BUFx24_*} [[$driver getMaster] getName]] &&
          ![string match {ICGx8DC_*} [[$driver getMaster] getName]]} continue
      set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
      set net [[$driver findITerm $output] getNet]
      if {$net eq "NULL" || ![drives_clock_pin $net]} continue
      set slew [worst_clock_sink_slew $net]
      if {$slew <= $target} continue
      set next [clock_slew_ladder [[$driver getMaster] getName]]
      if {$next eq ""} {
        puts [format "clock slew: %s drives %.1f ps and has no larger size" [$driver getName] $slew]
        continue
      }
      puts [format "clock slew: %s %s to %s, %.1f ps at its sinks" [$driver getName] \
        [[$driver getMaster] getName] $next $slew]
      $driver swapMaster [$db findMaster $next]
      incr upsized
    }
    puts "clock slew: round $round upsized $upsized drivers"
    if {$upsized == 0} break
  }
}

# Buffer the flops that hang far from their clock driver
# The tree builder's long-wire repair leaves a few flops on the wire buffers
# of the root: after the second full pass u_ingress.cfg_fault hung 117 um
# from its driver, and its clock pin slewed 87.6 ps at the typical corner
# against the specification's 60 ps. Each flop whose clock pin lies more than
# DISTANCE um (Manhattan) from its net's driver gets a buffer of its own,
# placed at the flop.
proc buffer_far_clock_sinks {distance buffer_cell} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set far {}
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net isDoNotTouch]} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $net $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
  }
  # The parasitics must follow the swaps above before buffers go in (EST-0104)
  estimate_parasitics -placement
  set index 0
  foreach entry $far {
    lassign $entry net iterm x y length
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name far_clock_buffer_$index -net_name far_clock_$index
    puts [format "clock slew: %s was %.1f um from its driver on %s, now behind far_clock_buffer_%d" $pin \
      [ord::dbu_to_microns $length] [$net getName] $index]
    incr index
  }
  puts "clock slew: $index far clock pins buffered"
}
