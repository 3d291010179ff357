# Spare cell check

set failures 0

# Report one item and its first offenders
proc item {key passed failed offenders} {
  if {[llength $offenders] == 0} {
    puts "spares: $key: $passed PASS"
    return
  }
  foreach offender [lrange $offenders 0 9] {
    puts "  $offender"
  }
  if {[llength $offenders] > 10} {
    puts "  and [expr {[llength $offenders] - 10}] more"
  }
  puts "FAIL: $key: $failed"
  incr ::failures
}

# Print the verdict and exit
proc finish {} {
  if {$::failures > 0} {
    puts "SPARES FAIL: $::failures items"
    exit 1
  }
  puts "SPARES PASS"
  exit 0
}

proc plural {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Split a spare's name into cluster and role
proc spare_parts {name} {
  if {[regexp {^spare_(.+)_([^_]+)$} $name -> cluster role]} {
    return [list $cluster $role]
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Check the inputs
set problems {}
foreach name {LEVEL INPUT PLACED CLUSTERS SCAN_CHAINS MAX_DISTANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend problems "$name is not set"
  }
}
foreach name {INPUT PLACED CLUSTERS SCAN_CHAINS} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    lappend problems "$name $::env($name) cannot be read"
  }
}
if {[info exists ::env(MAX_DISTANCE)] && ![string is double -strict $::env(MAX_DISTANCE)]} {
  lappend problems "MAX_DISTANCE $::env(MAX_DISTANCE) is not a number"
}
set spare_script [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts spares.tcl]
if {![file readable $spare_script]} {
  lappend problems "$spare_script cannot be read"
}
if {[llength $problems] > 0} {
  lappend problems "usage: LEVEL INPUT PLACED CLUSTERS SCAN_CHAINS MAX_DISTANCE openroad -exit tools/check_spares.tcl"
  item files "" "inputs missing or unreadable, no check was run" $problems
  finish
}
set level $::env(LEVEL)
set max_distance $::env(MAX_DISTANCE)

# Read the spare set and both databases
source $spare_script
set roles [dict create {*}$spare_cells]
puts "spares: reading $::env(INPUT)"
read_db $::env(INPUT)
set block [ord::get_db_block]
puts "spares: reading $::env(PLACED)"
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACED)
set placed_block [[$placed_db getChip] getBlock]
set problems {}
foreach design [list $block $placed_block] file [list $::env(INPUT) $::env(PLACED)] {
  if {[$design getName] ne $level} {
    lappend problems "$file holds [$design getName], not $level"
  }
}
item files "$level final and placed databases read" "the databases are not of $level" $problems

# Sort the cells into spares and logic
set spares {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell [$master getName]
  if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set spares $name $inst
    continue
  }
  set box [$inst getBBox]
  lappend logic $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set logic_count [expr {[llength $logic] / 3}]

# Count the spares by cell and by cluster
set by_cell {}
set by_cluster {}
set area 0.0
dict for {name inst} $spares {
  set master [$inst getMaster]
  dict incr by_cell [$master getName]
  set parts [spare_parts $name]
  dict incr by_cluster [expr {$parts eq "" ? "(unnamed)" : [lindex $parts 0]}]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "spares: $level cells"
dict for {cell count} [lsort -stride 2 $by_cell] {
  puts [format "  %-22s %4d" $cell $count]
}
puts "spares: $level clusters"
dict for {cluster count} [lsort -dictionary -stride 2 $by_cluster] {
  puts [format "  %-22s %4d" $cluster $count]
}
set total [dict size $spares]
set standard [expr {$logic_count + $total}]
set share [expr {$standard > 0 ? 100.0 * $total / $standard : 0.0}]
set summary [format "%d spares in %d clusters, %.2f um2, %.2f%% of %d standard cells other than taps, fillers and decaps" \
  $total [dict size $by_cluster] $area $share $standard]
if {$total == 0} {
  item inventory "" "no spare cells in $::env(INPUT), the other items were not run" [list "no instance named spare_*"]
  finish
}
item inventory $summary "" {}

# Gather each spare cell's centres
set cells {}
foreach {role cell} $spare_cells {
  if {$cell ni $cells} {
    lappend cells $cell
  }
}
set centres {}
dict for {name inst} $spares {
  set box [$inst getBBox]
  dict lappend centres [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Logic cell farthest from its nearest spare
# A cell stops being searched once a spare is no farther than the largest
# distance so far, since it can no longer raise it. This keeps the search to
# seconds at the tile's 36,000 cells.
proc farthest {logic centres} {
  set worst -1
  set where ""
  foreach {name x y} $logic {
    set nearest -1
    foreach {spare_x spare_y} $centres {
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance <= $worst} {
        set nearest -1
        break
      }
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $name
    }
  }
  return [list $worst $where]
}

# Measure each spare cell's reach
puts "spares: distance from $logic_count logic cells to the nearest spare of each of [llength $cells] cells"
set offenders {}
set largest 0.0
set largest_cell ""
foreach cell $cells {
  if {![dict exists $centres $cell]} {
    lappend offenders "no spare $cell"
    continue
  }
  if {$logic_count == 0} {
    lappend offenders "no logic cells to measure from"
    break
  }
  lassign [farthest $logic [dict get $centres $cell]] worst where
  set worst [um $worst]
  puts [format "  %-22s %7.2f um at %s" $cell $worst $where]
  if {$worst > $max_distance} {
    lappend offenders [format "%s is %.2f um from the nearest spare %s" $where $worst $cell]
  }
  if {$worst > $largest} {
    set largest $worst
    set largest_cell $cell
  }
}
item distance [format "every logic cell within %s um of each spare cell, largest %.2f um to %s" \
    $max_distance $largest $largest_cell] \
  "[plural [llength $offenders] {spare cell}] missing or farther than $max_distance um from a logic cell" $offenders

# Find every spare input on a spare tie cell's net
set offenders {}
set inputs 0
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    set pin [pin_name $iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend offenders "$pin is floating"
      continue
    }
    set drivers {}
    set names {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
        lappend names [pin_name $other]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers NULL
        lappend names "port [$bterm getName]"
      }
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1} {
      lappend offenders "$pin is on [$net getName] with [llength $drivers] drivers [join $names {, }]"
    } elseif {$driver eq "NULL" || ![string match spare_* [$driver getName]] \
        || ![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]]} {
      lappend offenders "$pin is on [$net getName] driven by [lindex $names 0]"
    }
  }
}
item tie-off "$inputs spare inputs held by spare tie cells" \
  "[plural [llength $offenders] {spare input}] not held by a spare tie cell" $offenders

# Find every load of a spare output
# Only a tie cell may drive, and then only inputs of its own cluster.
set offenders {}
set outputs 0
dict for {name inst} $spares {
  lassign [spare_parts $name] cluster role
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [pin_name $iterm]
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set other_parts [spare_parts [[$other getInst] getName]]
      if {$role in {tielo tiehi} && [$other isInputSignal] && [string match spare_* [[$other getInst] getName]] \
          && [lindex $other_parts 0] eq $cluster} {
        continue
      }
      lappend offenders "$pin loads [pin_name $other] on [$net getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend offenders "$pin reaches port [$bterm getName] on [$net getName]"
    }
  }
}
item outputs "$outputs spare outputs open or tying their own cluster" \
  "[plural [llength $offenders] load] on spare outputs" $offenders

# Find spare pins on clock nets, logic nets and ports
set offenders {}
set pins 0
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [pin_name $iterm]
    if {[$net getSigType] eq "CLOCK"} {
      lappend offenders "$pin is on clock net [$net getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend offenders "$pin shares [$net getName] with port [$bterm getName]"
    }
    foreach other [$net getITerms] {
      if {![string match spare_* [[$other getInst] getName]]} {
        lappend offenders "$pin shares [$net getName] with [pin_name $other]"
      }
    }
  }
}

# Read the chain file and look for spares in it
set pin_faults [llength $offenders]
set chained 0
set chain_faults 0
set chains 0
set flops 0
set counts {}
set file [open $::env(SCAN_CHAINS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^chain (\d+) flops (\d+)$} $line -> chain count]} {
    incr chains
    dict set counts $chain [list $count 0]
  } elseif {$chains > 0 && [regexp {^  (\S+)$} $line -> flop]} {
    incr flops
    dict set counts $chain [list $count [expr {[lindex [dict get $counts $chain] 1] + 1}]]
    if {[string match spare_* $flop] || [dict exists $spares $flop]} {
      lappend offenders "$flop is on scan chain $chain"
      incr chained
    }
  } else {
    lappend offenders "line $number of $::env(SCAN_CHAINS) is not parsed: $line"
    incr chain_faults
  }
}
close $file
dict for {chain pair} $counts {
  lassign $pair count found
  if {$count != $found} {
    lappend offenders "chain $chain lists $found flops under a header of $count"
    incr chain_faults
  }
}
if {$flops == 0} {
  lappend offenders "$::env(SCAN_CHAINS) lists no flops"
  incr chain_faults
}
set faults {}
foreach {count text} [list $pin_faults "[plural $pin_faults {spare pin}] on clock, logic or port nets" \
    $chained "[plural $chained spare] on scan chains" $chain_faults [plural $chain_faults {chain file fault}]] {
  if {$count > 0} {
    lappend faults $text
  }
}
item "clock and scan" "$pins spare pins off clock nets, logic nets and ports, no spare in $chains chains of $flops flops" \
  [join $faults {, }] $offenders

# Compare each spare with the placed database
set offenders {}
set placed {}
foreach inst [$placed_block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set placed $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
if {[dict size $placed] == 0} {
  lappend offenders "no spares in $::env(PLACED)"
}
dict for {name before} $placed {
  if {![dict exists $spares $name]} {
    lappend offenders "$name is missing"
  }
}
dict for {name inst} $spares {
  if {![dict exists $placed $name]} {
    lappend offenders "$name was not placed"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set before [dict get $placed $name]
  if {[lindex $now 0] ne [lindex $before 0]} {
    lappend offenders "$name is [lindex $now 0], placed as [lindex $before 0]"
  }
  if {[lrange $now 1 end] ne [lrange $before 1 end]} {
    lassign $now cell x y orient
    lassign $before cell placed_x placed_y placed_orient
    lappend offenders [format "%s is at %.3f %.3f %s, placed at %.3f %.3f %s" $name \
      [um $x] [um $y] $orient [um $placed_x] [um $placed_y] $placed_orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend offenders "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
  }
  if {![$inst isDoNotTouch]} {
    lappend offenders "$name has lost dont_touch"
  }
}
item placement "$total spares fixed, dont_touch and where placed" \
  "[plural [llength $offenders] fault] in spares moved, resized, unfixed, missing or added" $offenders

# Read the placement stage's cluster list
set offenders {}
set listed {}
set file [open $::env(CLUSTERS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {$number == 1 && $line eq "cluster x0 y0 x1 y1"} {
    continue
  }
  if {$number > 1 && [regexp {^(\S+)( -?[0-9.]+){4}$} $line -> cluster]} {
    lappend listed $cluster
  } else {
    lappend offenders "line $number of $::env(CLUSTERS) is not parsed: $line"
  }
}
close $file

# Compare the clusters with the placed ones and the spare set
set clusters {}
dict for {name inst} $spares {
  set parts [spare_parts $name]
  if {$parts eq ""} {
    lappend offenders "$name is not named spare_<cluster>_<role>"
    continue
  }
  lassign $parts cluster role
  dict set clusters $cluster $role [[$inst getMaster] getName]
}
set placed_clusters {}
dict for {name before} $placed {
  set parts [spare_parts $name]
  if {$parts ne ""} {
    dict set placed_clusters [lindex $parts 0] 1
  }
}
foreach cluster [dict keys $placed_clusters] {
  if {![dict exists $clusters $cluster]} {
    lappend offenders "cluster $cluster is missing"
  }
  if {$cluster ni $listed} {
    lappend offenders "cluster $cluster is placed but not in $::env(CLUSTERS)"
  }
}
foreach cluster $listed {
  if {![dict exists $placed_clusters $cluster]} {
    lappend offenders "cluster $cluster of $::env(CLUSTERS) is not in the placed database"
  }
}
dict for {cluster members} $clusters {
  if {![dict exists $placed_clusters $cluster]} {
    lappend offenders "cluster $cluster was not placed"
  }
  dict for {role cell} $roles {
    if {![dict exists $members $role]} {
      lappend offenders "cluster $cluster has no $role"
    } elseif {[dict get $members $role] ne $cell} {
      lappend offenders "cluster $cluster has $role as [dict get $members $role], the spare set gives $cell"
    }
  }
  dict for {role cell} $members {
    if {![dict exists $roles $role]} {
      lappend offenders "cluster $cluster has $role, which is not in the spare set"
    }
  }
}
item clusters "[dict size $clusters] clusters as placed and listed, each with the [dict size $roles] cells of the spare set" \
  "[plural [llength $offenders] {cluster fault}], [dict size $clusters] clusters against [dict size $placed_clusters] placed" $offenders

finish
