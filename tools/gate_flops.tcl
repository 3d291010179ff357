# Flops behind each clock gate of a level

# Usage: INPUT=level.odb OUTPUT=gates.txt ENABLE_PORT=pipe_en openroad -exit tools/gate_flops.tcl
# At the top give ENABLE_REGISTER (an instance name pattern) instead of
# ENABLE_PORT. A gate counts as controlled by the global enable as in
# tools/check_shares.tcl: its enable cone reaches a register loaded from the
# enable port, or one named as the enable register.
# Spare flops and clock gates (named spare_* and clocked by a tie cell) are
# left out of the counts and totalled on a line of their own.

read_db $::env(INPUT)
set block [ord::get_db_block]
puts "gate flops: [$block getName] from $::env(INPUT)"

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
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

# Find the enable registers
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
    puts "gate flops: FAIL no port $::env(ENABLE_PORT)"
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
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        dict set sources [$inst getName] 1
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
  puts "gate flops: FAIL no enable register found"
  exit 1
}
puts "gate flops: enable registers [lsort [dict keys $sources]]"

# Does the enable cone of a gate reach an enable register?
proc reaches_enable {gate} {
  global sources
  set frontier [list [[$gate findITerm ENA] getNet]]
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

# Clock source of a flop, through the buffers and inverters of the tree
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

# Count the flops behind each gate, spares apart
set flops 0
set free 0
set behind {}
set spare_flops 0
set spare_gates 0
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [is_spare $inst]} {
    incr spare_gates
  } elseif {[is_gate $inst]} {
    dict incr behind [$inst getName] 0
  }
}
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
    incr free
  } else {
    dict incr behind [$gate getName]
  }
}

# Write one line a gate, then the totals
# Names lose the escapes of their brackets and the cell's own instance name,
# so that they read as the RTL's gate instances.
set channel [open $::env(OUTPUT) w]
set controlled 0
dict for {name count} $behind {
  set enable [reaches_enable [$block findInst $name]]
  if {$enable} {
    incr controlled $count
  }
  set rtl_name [regsub {\.u_icg$} [string map {\\ {}} $name] {}]
  puts $channel "gate $rtl_name $count $enable"
}
foreach register [lsort [dict keys $sources]] {
  puts $channel "enable [regsub {\$.*$} [string map {\\ {}} $register] {}]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "macro [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $channel "free $free"
puts $channel "flops $flops"
puts $channel "spare $spare_flops $spare_gates"
close $channel
puts [format "gate flops: %d gates, %d flops, %d behind gates the global enable controls (%.1f%%), %d on the free clock" \
  [dict size $behind] $flops $controlled [expr {100.0 * $controlled / max($flops, 1)}] $free]
puts "gate flops: $spare_flops spare flops and $spare_gates spare clock gates left out"
puts "gate flops: wrote $::env(OUTPUT)"
