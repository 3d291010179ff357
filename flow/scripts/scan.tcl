# Mux-D scan by database edits

# SDFH twin of a DFFHQN master of the same drive and flavour, or nothing
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}${suffix}]
}

# Net on a port, made if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Net on an output pin, made if the pin has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every DFFHQN for its SDFH twin, with SE on scan_en
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    if {$twin eq "NULL"} {
      error "[$inst getName]: no scan twin of [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
    incr swapped
  }
  puts "scan: swapped $swapped flops"
  return $swapped
}

# Remove tie cells and buffers left driving nothing
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} return
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} return
    set next "NULL"
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch the scan flops into chains ordered by placement
# Spare flops stay off the chains. Flops are split into vertical strips of equal count, one a chain. Each chain
# runs south through the west half of its strip and back north through the
# east half, so it starts and ends near the pins on the north edge. SDFH has
# only QN, so every link inverts. The chain file records each chain's order.
proc scan_stitch {count report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set band [ord::microns_to_dbu 1.62]
  set file [open $report w]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]

    # Order the west half down the strip and the east half up it, in bands
    # of six rows walked alternately east and west
    set order {}
    foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] \
        direction {down up} {
      set keyed {}
      foreach flop $half {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} {
          set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
      }
    }

    # Connect scan_in, each flop's SI to the QN before it, and scan_out
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_dangling $old
    }
    $port connect $previous

    puts $file "chain $chain flops [llength $order]"
    foreach inst $order {
      puts $file "  [$inst getName]"
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $file
}

# Stitch the scan flops into chains that start and end at the east edge
# Spare flops stay off the chains. At the top the chain pins sit on the east head, and the flops lie along the
# spine. Flops are ranked by x from the east, and chain c takes every rank
# whose remainder is c. It runs west through the even ones of its share and
# back east through the odd ones, so both its ends are near the pins and no
# link is long.
proc scan_stitch_east {count report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -decreasing -index 1 $flops]
  set file [open $report w]

  for {set chain 0} {$chain < $count} {incr chain} {
    set share {}
    for {set rank $chain} {$rank < [llength $flops]} {incr rank $count} {
      lappend share [lindex $flops $rank 0]
    }
    set outward {}
    set back {}
    for {set index 0} {$index < [llength $share]} {incr index} {
      if {$index % 2 == 0} {
        lappend outward [lindex $share $index]
      } else {
        set back [linsert $back 0 [lindex $share $index]]
      }
    }
    set order [concat $outward $back]

    # Connect scan_in, each flop's SI to the QN before it, and scan_out
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_dangling $old
    }
    $port connect $previous

    puts $file "chain $chain flops [llength $order]"
    foreach inst $order {
      puts $file "  [$inst getName]"
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $file
}
