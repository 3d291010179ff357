# Clock-gating share of a level

# Usage: INPUT=level.odb ENABLE_PORT=pipe_en openroad -exit tools/check_shares.tcl
# At the top, ADD_FLOPS and ADD_GATED give the tiles' flops and gated flops,
# which the top's database holds only as macros.
# A flop counts as gated by the global enable when its clock comes through a
# clock gate whose enable cone reaches a register loaded from ENABLE_PORT.
# At the top the enable starts at the sequencer's spine register, so give
# ENABLE_REGISTER (an instance name pattern) there instead.
# Spare flops (named spare_* and clocked by a tie cell) are never clocked and
# are no part of the function, so the gated share leaves them out.

read_db $::env(INPUT)
set block [ord::get_db_block]
set failures 0

# Registers loaded from the enable port, or named as the enable register
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_flop {inst} {
  return [string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Spare cell, named spare_* and clocked by a tie cell
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_inst $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}]
}

set sources {}
if {[info exists ::env(ENABLE_REGISTER)]} {
  foreach inst [$block getInsts] {
    if {[string match $::env(ENABLE_REGISTER) [$inst getName]]} {
      dict set sources [$inst getName] 1
    }
  }
} else {
  set port [$block findBTerm $::env(ENABLE_PORT)]
  if {$port eq "NULL"} {
    puts "FAIL no port $::env(ENABLE_PORT)"
    exit 1
  }
  # Follow buffers from the port to the capture flops
  set frontier [list [$port getNet]]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set sources [$inst getName] 1
        }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
}
if {[dict size $sources] == 0} {
  puts "FAIL no enable register found"
  exit 1
}
puts "enable registers: [dict size $sources]"

# Does a clock gate's enable cone reach an enable register?
proc reaches_enable {gate} {
  global sources
  set enable [$gate findITerm ENA]
  set frontier [list [$enable getNet]]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      continue
    }
    if {[dict exists $sources [$inst getName]]} {
      return 1
    }
    if {[is_flop $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  return 0
}

# Clock source of each flop, through buffers and inverters of the tree
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      return "NULL"
    }
    if {[is_gate $inst]} {
      return $inst
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

set flops 0
set gated 0
set spare_flops 0
set verdicts {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[is_spare $inst]} {
    incr spare_flops
    continue
  }
  incr flops
  set gate [clock_gate_of $inst]
  if {$gate eq "NULL"} {
    continue
  }
  set name [$gate getName]
  if {![dict exists $verdicts $name]} {
    dict set verdicts $name [reaches_enable $gate]
  }
  if {[dict get $verdicts $name]} {
    incr gated
  }
}
set gated_share [expr {100.0 * $gated / $flops}]
puts [format "gated by the global enable in this level: %d of %d flops, %.1f%%" $gated $flops $gated_share]
puts "spare flops left out of the gated share, never clocked: $spare_flops"

# The target is the whole block's: add the hardened tiles' own counts
if {[info exists ::env(ADD_FLOPS)]} {
  set flops [expr {$flops + $::env(ADD_FLOPS)}]
  set gated [expr {$gated + $::env(ADD_GATED)}]
  set gated_share [expr {100.0 * $gated / $flops}]
  puts [format "gated by the global enable with the tiles: %d of %d flops, %.1f%%" $gated $flops $gated_share]
}
puts [format "gated share %.1f%% (at least 85%%)" $gated_share]
if {$gated_share < 85.0} {
  incr failures
}

if {$failures > 0} {
  puts "shares check: $failures failures"
  exit 1
}
puts "shares check: passed"
