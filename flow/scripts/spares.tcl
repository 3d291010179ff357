# Spare cell clusters

# Cells of one cluster, by role
# The low tie holds every input of the cluster. The high tie drives nothing
# and is there for a fix that needs a constant one.
set spare_cells {
  inv2a INVx2_ASAP7_75t_L
  inv2b INVx2_ASAP7_75t_L
  inv4 INVx4_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  xnor2 XNOR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  sdff SDFHx1_ASAP7_75t_L
  icg ICGx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}

# Occupied boxes of the placed cells and macros, macro halos included
proc spare_obstructions {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return $boxes
}

# Row that holds the span x0 to x1 at height y, or nothing
proc spare_row {y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

# Whether a box meets any obstruction
proc spare_blocked {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Place one cluster in two rows around a centre given in microns
# The cells are split into two rows of about equal width. Where the span meets
# a tap, a macro or a placed cell, it moves along the rows a site at a time,
# alternately east and west, up to 20 um.
proc place_spare_cluster {name centre_x centre_y boxes} {
  global spare_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.27]
  set core [$block getCoreArea]

  # Split the cells into two rows, widest first
  set sized {}
  foreach {role cell} $spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no master $cell"
    }
    lappend sized [list $role $master [$master getWidth]]
  }
  set lines [list {} {}]
  set widths {0 0}
  foreach item [lsort -integer -decreasing -index 2 $sized] {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $item]]
    lset widths $line [expr {[lindex $widths $line] + [lindex $item 2]}]
  }
  set span [tcl::mathfunc::max {*}$widths]

  # Find a free span in the row pair nearest the centre
  set x [ord::microns_to_dbu $centre_x]
  set y [ord::microns_to_dbu $centre_y]
  set lower [expr {[$core yMin] + (($y - [$core yMin]) / $row_height - 1) * $row_height}]
  set start [expr {[$core xMin] + (($x - $span / 2) - [$core xMin]) / $site * $site}]
  set found ""
  for {set step 0} {$step < 2 * [ord::microns_to_dbu 20.0] / $site} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    set x0 [expr {$start + $shift}]
    set x1 [expr {$x0 + $span}]
    set rows [list [spare_row $lower $x0 $x1] [spare_row [expr {$lower + $row_height}] $x0 $x1]]
    if {"" in $rows} continue
    if {[spare_blocked $boxes $x0 $lower $x1 [expr {$lower + 2 * $row_height}]]} continue
    set found $x0
    break
  }
  if {$found eq ""} {
    error "spares: no room for cluster $name near ($centre_x, $centre_y) um"
  }

  # Create, place and fix the cells
  set cells {}
  foreach line $lines row $rows {
    set x $found
    foreach item $line {
      lassign $item role master width
      set inst [odb::dbInst_create $block $master spare_${name}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      dict set cells $role $inst
      set x [expr {$x + $width}]
    }
  }

  # Tie every input low through the cluster's low tie
  set low [odb::dbNet_create $block spare_${name}_low]
  [[dict get $cells tielo] findITerm L] connect $low
  dict for {role inst} $cells {
    if {$role in {tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }

  # Connect the supplies, which global_connect skips on dont_touch cells
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  if {$power eq "NULL" || $ground eq "NULL"} {
    error "spares: no VDD or VSS net"
  }
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER {$iterm connect $power}
        GROUND {$iterm connect $ground}
      }
    }
  }

  # Keep the cluster from repair, which could resize or remove it
  # An ECO must clear the flag on a spare before it can rewire it.
  dict for {role inst} $cells {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1

  set box [list [ord::dbu_to_microns $found] [ord::dbu_to_microns $lower] \
    [ord::dbu_to_microns [expr {$found + $span}]] [ord::dbu_to_microns [expr {$lower + 2 * $row_height}]]]
  lappend boxes [list $found $lower [expr {$found + $span}] [expr {$lower + 2 * $row_height}]]
  return [list $box $boxes]
}

# Place every cluster of a list of {name x y} and report them
proc place_spares {clusters report} {
  set boxes [spare_obstructions]
  set file [open $report w]
  puts $file "cluster x0 y0 x1 y1"
  foreach cluster $clusters {
    lassign $cluster name x y
    lassign [place_spare_cluster $name $x $y $boxes] box boxes
    puts $file "$name [join [lmap value $box {format %.3f $value}]]"
  }
  close $file
  puts "spares: [llength $clusters] clusters of [expr {[llength $::spare_cells] / 2}] cells"
}
