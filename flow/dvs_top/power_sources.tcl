# Bump feed points

read_db $::env(INPUT)
set block [ord::get_db_block]

# Collect each supply's M9 straps
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          ord::dbu_to_microns $value
        }]
      }
    }
  }
  if {[llength [dict get $straps $name]] == 0} {
    error "sources: $name has no M9 strap"
  }
}

# Lay the bumps out on a 50 um grid for each rail
# VDD and VSS columns alternate 25 um apart in rows 50 um apart, centred on
# the die.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pitch 50.0
set columns [expr {int(($die_width - 16.0) / ($pitch / 2)) + 1}]
set rows [expr {int(($die_height - 16.0) / $pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch / 2) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# Feed each bump at points on the straps under its 16 um pad, every 4 um
set half_pad 8.0
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  set name [expr {$column % 2 ? "VSS" : "VDD"}]
  set x [expr {$x0 + $column * $pitch / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    set fed 0
    foreach strap [dict get $straps $name] {
      lassign $strap left bottom right top
      set middle [expr {($left + $right) / 2}]
      if {abs($middle - $x) > $half_pad} {
        continue
      }
      for {set offset -$half_pad} {$offset <= $half_pad} {set offset [expr {$offset + 4.0}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $bottom && $point_y <= $top} {
          dict lappend points $name [format {["M9", %.3f, %.3f]} $middle $point_y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error [format "sources: no %s strap under the bump at (%.1f, %.1f)" $name $x $y]
    }
    dict incr bumps $name
  }
}

# Replace the sources at the end of the configuration
set file [open $::env(CONFIG)]
set text [read $file]
close $file
set marker "# Bump feed points"
set start [string first $marker $text]
set kept {}
if {$start >= 0} {
  # Keep the other settings of the old power table
  set inside 0
  foreach line [split [string range $text $start end] \n] {
    if {$line eq "\[power\]"} {
      set inside 1
    } elseif {[string match "sources.*" $line]} {
      break
    } elseif {$inside} {
      lappend kept $line
    }
  }
  set text [string range $text 0 [expr {$start - 1}]]
}
set text [string trimright $text]\n\n
append text "$marker, written by flow/dvs_top/power_sources.tcl from the top's grid\n"
append text "# ([dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps of 16 um, 50 um apart on each rail)\n"
append text "\[power\]\n"
foreach line $kept {
  append text "$line\n"
}
foreach name {VDD VSS} {
  append text "sources.$name = \[\n  [join [dict get $points $name] ",\n  "],\n\]\n"
  puts "sources: $name [dict get $bumps $name] bumps, [llength [dict get $points $name]] points"
}
set file [open $::env(CONFIG) w]
puts -nonewline $file $text
close $file
