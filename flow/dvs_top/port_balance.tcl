# Clock the early port registers later

# The ports' budgets count from the mean clock arrival at the level's
# registers, all of them, and the specification holds each register on a
# port path within 5% of the period (44.55 ps) of that mean. The tree builder
# leaves some of them well ahead of it: after the second full pass,
# u_sorter.pair_valid was clocked 77 ps before the mean of 419 port registers
# at the slow corner, and the sequencer's registers behind the candidate
# inputs about 55 ps before it. Until the tenth pass the balance took the
# port registers' own mean, 12 ps below that of all registers at this stage.
# Each flop that is more than EARLY ps ahead of the mean goes behind a buffer
# of its own leaf net, once a round, and each flop more than EARLY ps after
# it that an earlier delay buffer drives is taken back to that buffer's input.

# Flops and macros reached from a port through combinational cells alone
# scan_en is left out: its case analysis holds it in both modes.
proc port_is_sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master] ||
                [[$inst getMaster] isBlock]}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk scan_en} || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          # Forward from an input along loads, backward from an output along drivers
          if {$output != [$iterm isOutputSignal]} {
            continue
          }
          if {[port_is_sequential $inst]} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
              continue
            }
            if {$output == [$other isOutputSignal]} {
              continue
            }
            if {![dict exists $seen [$other_net getName]]} {
              dict set seen [$other_net getName] 1
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $registers]
}

proc clock_arrival {inst_name} {
  set pin [get_pins -quiet "[string map {\\ {}} $inst_name]/CLK"]
  if {$pin eq ""} {
    set pin [get_pins -quiet "[string map {\\ {}} $inst_name]/clk"]
  }
  if {$pin eq ""} {
    return ""
  }
  # A flop that no clock reaches, such as a spare, reads an infinite arrival
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
    return ""
  }
  return $arrival
}

proc port_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_port_registers {early rounds buffer_cell} {
  set block [ord::get_db_block]
  set registers [port_registers]
  puts "port balance: [llength $registers] port registers"
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    set arrivals [dict create]
    foreach name $registers {
      # A macro's pin arrival leaves out its own insertion delay
      if {[[[$block findInst $name] getMaster] isBlock]} {
        continue
      }
      set arrival [clock_arrival $name]
      if {$arrival eq ""} {
        continue
      }
      dict set arrivals $name $arrival
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "port balance: no clock arrival at any port register"
    }
    # The mean over every flop of the level, as sign-off takes it
    set all_sum 0.0
    set all_count 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
        continue
      }
      set arrival [clock_arrival [$inst getName]]
      if {$arrival eq ""} {
        continue
      }
      set all_sum [expr {$all_sum + $arrival}]
      incr all_count
    }
    if {$all_count == 0} {
      error "port balance: no clock arrival at any flop"
    }
    set mean [expr {$all_sum / $all_count}]
    puts [format "port balance: port registers' own mean %.1f ps, all %d flops' mean %.1f ps" \
      [expr {$sum / $count}] $all_count $mean]
    set spread_low [tcl::mathfunc::min {*}[dict values $arrivals]]
    set spread_high [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "port balance: round %d, %d flops, mean %.1f ps, %.1f to %.1f ps" $round $count \
      $mean $spread_low $spread_high]
    # Take late flops off a delay buffer that an earlier step put them behind
    # The spine step delays every sequencer register; two of them capture
    # candidate inputs and came 27 to 46 ps after the mean.
    set undone 0
    dict for {name arrival} $arrivals {
      if {$arrival <= $mean + $early} {
        continue
      }
      set clock_term [[$block findInst $name] findITerm CLK]
      set net [$clock_term getNet]
      set buffer [port_clock_driver $net]
      if {$buffer eq "" || ![regexp {^(spine|port)_clock_delay_} [$buffer getName]]} {
        puts [format "port balance: %s at %.1f ps, %.1f ps late, left as it is" $name $arrival [expr {$arrival - $mean}]]
        continue
      }
      set upstream [[$buffer findITerm A] getNet]
      $clock_term disconnect
      $clock_term connect $upstream
      puts [format "port balance: %s at %.1f ps, %.1f ps late, taken off %s" $name $arrival [expr {$arrival - $mean}] \
        [$buffer getName]]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      incr undone
    }
    # Group the early flops by their clock net
    set groups [dict create]
    dict for {name arrival} $arrivals {
      set inst [$block findInst $name]
      if {$arrival >= $mean - $early} {
        continue
      }
      set clock_term [$inst findITerm CLK]
      dict lappend groups [[$clock_term getNet] getName] "[string map {\\ {}} $name]/CLK"
      puts [format "port balance: %s at %.1f ps, %.1f ps early" $name $arrival [expr {$mean - $arrival}]]
    }
    if {[dict size $groups] == 0 && $undone == 0} {
      break
    }
    # The parasitics must follow the moves above before buffers go in (EST-0104)
    estimate_parasitics -placement
    dict for {net pins} $groups {
      set index [incr ::port_balance_index]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins [get_pins $pins] \
        -buffer_name port_clock_delay_$index -net_name port_clock_$index
    }
    puts "port balance: round $round, [dict size $groups] buffers inserted"
    detailed_placement
  }
  estimate_parasitics -placement
}
set ::port_balance_index 0
