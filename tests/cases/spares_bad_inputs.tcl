# Spare check bad inputs

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set check [file join $root tools check_spares.tcl]
foreach name {LEVEL INPUT PLACED CLUSTERS SCAN_CHAINS MAX_DISTANCE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SPARES CASES FAIL: $name is not set"
    exit 1
  }
}
set out $::env(OUT)
file mkdir $out

# Bad inputs and the check items that each must fail
set expected {
  wired_output {outputs {clock and scan}}
  wired_input {tie-off {clock and scan}}
  cluster_removed {placement clusters}
  chain_listed {{clock and scan}}
  chain_scan_in {tie-off {clock and scan}}
  chain_unparsed {{clock and scan}}
  moved {placement}
  resized {placement clusters}
  no_spares {inventory}
  tight_limit {distance}
  missing_input {files}
}
set cases [expr {[info exists ::env(CASES)] ? $::env(CASES) : [dict keys $expected]}]
if {[llength $cases] == 0} {
  puts "SPARES CASES FAIL: no case given"
  exit 1
}

# First non-spare instance whose cell matches, with a connected pin of that name
proc logic_pin {block pattern pin} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "no logic cell matching $pattern with $pin connected"
}

# Spare cell of a role in the first cluster
proc spare {block role} {
  global cluster
  set inst [$block findInst spare_${cluster}_$role]
  if {$inst eq "NULL"} {
    error "no spare_${cluster}_$role"
  }
  return $inst
}

# Clear dont_touch on spares and tie nets, so a fault can be made
# The flags go back on before the database is written, so that each case
# fails on its own fault and not on a lost flag.
proc hold {block flag} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
}

# Write a database with one fault, or a chain file, and return the check's inputs
proc make_case {name} {
  global out cluster
  set inputs [dict create INPUT $::env(INPUT) SCAN_CHAINS $::env(SCAN_CHAINS) MAX_DISTANCE $::env(MAX_DISTANCE)]

  # Add the cluster's spare flop to the first chain, or a line of no known form
  if {$name in {chain_listed chain_unparsed}} {
    set file [open $::env(SCAN_CHAINS)]
    set text [read $file]
    close $file
    if {$name eq "chain_listed"} {
      if {![regexp {^chain (\d+) flops (\d+)\n} $text header chain count]} {
        error "$::env(SCAN_CHAINS) does not begin with a chain header"
      }
      set text [string replace $text 0 [expr {[string length $header] - 1}] \
        "chain $chain flops [expr {$count + 1}]\n  spare_${cluster}_sdff\n"]
    } else {
      append text "chain end\n"
    }
    set chains [file join $out $name.scan_chains.txt]
    set file [open $chains w]
    puts -nonewline $file $text
    close $file
    dict set inputs SCAN_CHAINS $chains
    return $inputs
  }

  # Ask for a reach that no spare meets, or give a database that is not there
  if {$name eq "tight_limit"} {
    dict set inputs MAX_DISTANCE 1.0
    return $inputs
  }
  if {$name eq "missing_input"} {
    file delete [file join $out missing.odb]
    dict set inputs INPUT [file join $out missing.odb]
    return $inputs
  }

  # Read the level in a database of its own and make the fault
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(INPUT)
  set block [[$db getChip] getBlock]
  hold $block 0
  switch $name {
    wired_output {
      # Move a logic inverter's input onto a spare inverter's output
      set load [logic_pin $block {^INV} A]
      $load disconnect
      set net [odb::dbNet_create $block spare_case_wired_output]
      [[spare $block inv2a] findITerm Y] connect $net
      $load connect $net
    }
    wired_input {
      # Move a spare input from the low tie onto a logic net
      set net [[logic_pin $block {^INV} Y] getNet]
      set iterm [[spare $block nand2] findITerm A]
      $iterm disconnect
      $iterm connect $net
    }
    cluster_removed {
      # Destroy the cluster's cells and its low net
      foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy [$block findNet spare_${cluster}_low]
    }
    chain_scan_in {
      # Move the spare flop's scan input onto a logic flop's output
      set net [[logic_pin $block {^SDFH} QN] getNet]
      set iterm [[spare $block sdff] findITerm SI]
      $iterm disconnect
      $iterm connect $net
    }
    moved {
      # Shift a spare by one site
      set inst [spare $block buf2]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round(0.054 * [$block getDbUnitsPerMicron])}] $y
      $inst setPlacementStatus FIRM
    }
    resized {
      # Swap a spare inverter for the next size down
      if {![[spare $block inv4] swapMaster [$db findMaster INVx3_ASAP7_75t_L]]} {
        error "INVx4 to INVx3 swap refused"
      }
    }
    no_spares {
      # Destroy every spare and tie net
      foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    default {
      error "no case $name"
    }
  }
  hold $block 1
  set odb [file join $out $name.odb]
  odb::write_db $db $odb
  odb::dbDatabase_destroy $db
  dict set inputs INPUT $odb
  return $inputs
}

# Pick the first cluster of the placement stage's list
set file [open $::env(CLUSTERS)]
gets $file
set cluster [lindex [gets $file] 0]
close $file
if {$cluster eq ""} {
  puts "SPARES CASES FAIL: no cluster in $::env(CLUSTERS)"
  exit 1
}
puts "spares cases: $::env(LEVEL), faults in cluster $cluster, written to $out"

# Run the check on each bad input
set missed 0
foreach name $cases {
  if {![dict exists $expected $name]} {
    puts "spares case $name: MISSED, no such case"
    incr missed
    continue
  }
  puts "spares case $name: making"
  if {[catch {make_case $name} inputs]} {
    puts "spares case $name: MISSED, the bad input could not be made: $inputs"
    incr missed
    continue
  }
  set saved {}
  dict for {variable value} $inputs {
    dict set saved $variable $::env($variable)
    set ::env($variable) $value
  }
  set log [file join $out $name.log]
  set status [catch {exec openroad -no_init -no_splash -exit -threads 2 $check >& $log}]
  dict for {variable value} $saved {
    set ::env($variable) $value
  }
  set file [open $log]
  set lines [split [read $file] \n]
  close $file

  # Require a failing exit, the verdict and each expected item
  set absent {}
  set shown {}
  foreach key [dict get $expected $name] {
    set line [lsearch -inline -glob $lines "FAIL: $key: *"]
    if {$line eq ""} {
      lappend absent $key
    } else {
      lappend shown $line
    }
  }
  set verdict [lsearch -inline -glob $lines "SPARES *"]
  set reasons {}
  if {$status == 0} {
    lappend reasons "the check exited with zero"
  }
  if {![string match "SPARES FAIL: *" $verdict]} {
    lappend reasons "the verdict was \"$verdict\""
  }
  foreach key $absent {
    lappend reasons "no FAIL line for $key"
  }
  if {[llength $reasons] > 0} {
    puts "spares case $name: MISSED, [join $reasons {, }] (see $log)"
    incr missed
  } else {
    puts "spares case $name: caught, $verdict, [join $shown {; }]"
  }
}

if {$missed > 0} {
  puts "SPARES CASES FAIL: $missed of [llength $cases] bad inputs not caught"
  exit 1
}
puts "SPARES CASES PASS: [llength $cases] bad inputs failed the check"
