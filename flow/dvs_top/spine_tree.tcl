# Repeater trees from the spine into the tiles

# Every tile input that the top drives from one net to all eight tiles (the
# operand bus, op_valid, op_first, op_cfg, pipe_en and rst_n) gets the same
# topology: a root buffer beside the net's driver takes the tile pins, a trunk
# runs along the spine's centre line, a repeater sits under each tile column
# at the bit's pin and drives the pins of both tiles of the column, and a
# repeater is added wherever a trunk segment would be longer than
# max_segment. scan_en gets the same tree from its port, and each column
# repeater also drives a branch buffer for the top's own scan flops nearest
# that column, whose fanout repair_design builds.
#
# Left to placement and repair, one operand bit reached four tiles through a
# single BUFx5 with 1.08 ns of slew at their pins. The tree's nets and
# repeaters are therefore kept from repair by set_dont_touch.

# Load pins of a net: tile pins by column, other pins apart
proc spine_tree_loads {net} {
  set columns [dict create]
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] getName] eq "dvs_tile"} {
      regexp {(\d+)$} [$inst getName] -> tile
      lassign [$iterm getAvgXY] ok x y
      dict lappend columns [expr {$tile % 4}] [list $name $x]
    } else {
      lappend others $iterm
    }
  }
  return [list $columns $others]
}

# Location of a net's driver, an instance pin or a port
proc spine_tree_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
  }
  error "spine tree: net [$net getName] has no driver"
}

# Insert one repeater on net_name for the given load pins and return its name
# insert_buffer appends a number to the name it is given, so the new buffer is
# found as the driver of the first load pin.
proc spine_tree_repeater {net_name pins x y cell {kept 1}} {
  global spine_tree_count spine_tree_cells
  # Match the pins through the net, without escapes, since get_pins escapes
  # the brackets of the flops' names a second time
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted [string map {\\ {}} $pin] 1
  }
  set load_pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[dict exists $wanted [string map {\\ {}} [get_full_name $pin]]]} {
      lappend load_pins $pin
    }
  }
  if {[llength $load_pins] != [llength $pins]} {
    error "spine tree: [llength $load_pins] of [llength $pins] load pins found on $net_name"
  }
  insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name spine_tree_$spine_tree_count -net_name spine_tree_net_$spine_tree_count
  incr spine_tree_count
  set iterm [[ord::get_db_block] findITerm [lindex $pins 0]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set name [[$other getInst] getName]
      if {$kept} {
        lappend spine_tree_cells $name
      }
      return $name
    }
  }
  error "spine tree: no repeater found on [lindex $pins 0]"
}

# Repeaters on the straight line from the load at (x0, y0) back toward the
# driver at (x1, y1), so that no piece is longer than the limit; returns the
# input pin that the driver must take
proc spine_tree_segment {net_name load_pin x0 y0 x1 y1 limit cell} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {int(ceil(double($length) / $limit))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
    set load_pin [spine_tree_repeater $net_name [list $load_pin] $x $y $cell]/A
  }
  return $load_pin
}

# Build the tree of one net
proc spine_tree_build {net spine_y limit branch_cells} {
  global spine_tree_branches
  set net_name [$net getName]
  lassign [spine_tree_loads $net] columns others
  lassign [spine_tree_source $net] source_x source_y source_name

  # Take every tile pin, and any scan branch, behind a root buffer on the centre line
  set root_pins {}
  dict for {column pins} $columns {
    foreach pin $pins {
      lappend root_pins [lindex $pin 0]
    }
  }
  dict for {column cell} $branch_cells {
    lappend root_pins $cell/A
  }
  set root [spine_tree_repeater $net_name $root_pins $source_x $spine_y BUFx6f_ASAP7_75t_L]
  set trunk [[[[[ord::get_db_block] findInst $root] findITerm Y] getNet] getName]

  # Lift a port's net to the centre line
  spine_tree_segment $net_name $root/A $source_x $spine_y $source_x $source_y $limit BUFx6f_ASAP7_75t_L

  # Split the columns to each side of the root, nearest first
  set west {}
  set east {}
  dict for {column pins} $columns {
    set sum 0
    foreach pin $pins {
      set sum [expr {$sum + [lindex $pin 1]}]
    }
    set x [expr {$sum / [llength $pins]}]
    if {$x < $source_x} {
      lappend west [list $column $x]
    } else {
      lappend east [list $column $x]
    }
  }
  set west [lsort -real -decreasing -index 1 $west]
  set east [lsort -real -increasing -index 1 $east]

  # Chain each side from its far column back to the root
  foreach side [list $west $east] {
    set downstream {}
    set downstream_x {}
    for {set index [expr {[llength $side] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $side $index] column x
      set pins [lmap pin [dict get $columns $column] {lindex $pin 0}]
      if {$downstream ne ""} {
        lappend pins [spine_tree_segment $trunk $downstream $downstream_x $spine_y $x $spine_y $limit BUFx6f_ASAP7_75t_L]
      }
      if {[dict exists $branch_cells $column]} {
        lappend pins [dict get $branch_cells $column]/A
        dict lappend spine_tree_branches $net_name $column
      }
      set cell [expr {$downstream eq "" ? "BUFx4f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
      set downstream [spine_tree_repeater $trunk $pins $x $spine_y $cell]/A
      set downstream_x $x
    }
    if {$downstream ne ""} {
      spine_tree_segment $trunk $downstream $downstream_x $spine_y $source_x $spine_y $limit BUFx6f_ASAP7_75t_L
    }
  }
  return $root
}

# Branch buffers for scan_en's other loads, one for the flops nearest each column
proc spine_tree_scan_branches {net spine_y} {
  set block [ord::get_db_block]
  lassign [spine_tree_loads $net] columns others
  set column_x {}
  dict for {column pins} $columns {
    dict set column_x $column [lindex [lindex $pins 0] 1]
  }
  set groups [dict create]
  foreach iterm $others {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    dict for {column cx} $column_x {
      if {$best eq "" || abs($x - $cx) < $distance} {
        set best $column
        set distance [expr {abs($x - $cx)}]
      }
    }
    dict lappend groups $best [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  set branch_cells [dict create]
  dict for {column loads} $groups {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set pins [lmap load $loads {lindex $load 0}]
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set cell [spine_tree_repeater [$net getName] $pins $x $y BUFx12f_ASAP7_75t_L 0]
    dict set branch_cells $column $cell
    puts [format "spine tree: scan_en branch for column %d, %d loads, %s at (%.1f, %.1f) um" $column \
      [llength $pins] $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $branch_cells
}

# Branch buffer beside the driver for a net's loads outside the tiles
# The net then holds only the tree's root and this buffer, and repair works on
# the buffer's net. Left on the net beside the dont_touch root, the reset
# net's other loads stopped repair_design (RSZ-3006), which cannot split a
# net that drives a dont_touch repeater.
proc spine_tree_other_branch {net} {
  lassign [spine_tree_loads $net] columns others
  if {[llength $others] == 0} {
    return
  }
  set pins {}
  foreach iterm $others {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [spine_tree_source $net] x y driver
  set cell [spine_tree_repeater [$net getName] $pins $x $y BUFx4f_ASAP7_75t_L 0]
  puts [format "spine tree: %d other loads of %s behind %s beside %s" [llength $pins] [$net getName] $cell $driver]
}

# Upsize repeaters whose load pins slew over the target at the slow corner
proc spine_tree_size {target} {
  global spine_tree_cells
  set steps {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach name $spine_tree_cells {
      set inst [[ord::get_db_block] findInst $name]
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
        if {[get_property $pin direction] eq "input"} {
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
      set master [[$inst getMaster] getName]
      set step [lsearch $steps $master]
      if {$worst > $target && $step >= 0 && $step < [llength $steps] - 1} {
        replace_cell [get_cells $name] [lindex $steps [expr {$step + 1}]]
        incr resized
      }
    }
    puts "spine tree: sizing round $round, $resized repeaters upsized"
    if {$resized == 0} {
      break
    }
  }
}

# Remove the buffers between each tile input pin and its net's driver
# Timing-driven global placement keeps the buffers of its own repair, which
# split these nets before the trees are built.
proc spine_tree_unbuffer {} {
  set block [ord::get_db_block]
  set buffers [dict create]
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "dvs_tile"} {
      continue
    }
    foreach iterm [$tile getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin eq "clk" || [string match scan_in* $pin]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
          break
        }
        dict set buffers [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  set names [dict keys $buffers]
  if {[llength $names] > 0} {
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
      error "spine tree: [llength $cells] of [llength $names] buffers found to remove"
    }
    remove_buffers {*}$names
  }
  puts "spine tree: [llength $names] placement buffers removed from the tile inputs"
}

proc build_spine_trees {spine_y_um limit_um target_slew} {
  global spine_tree_count spine_tree_cells spine_tree_branches
  set spine_tree_count 0
  set spine_tree_cells {}
  set spine_tree_branches [dict create]
  set block [ord::get_db_block]
  set spine_y [ord::microns_to_dbu $spine_y_um]
  set limit [ord::microns_to_dbu $limit_um]

  spine_tree_unbuffer

  # Find the nets that reach all eight tiles from the pins of tile 0
  set nets {}
  set tile [$block findInst u_tile_0]
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "clk" || [string match scan_in* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [spine_tree_loads $net] columns others
    set tiles 0
    dict for {column pins} $columns {
      incr tiles [llength $pins]
    }
    if {$tiles == 8} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "spine tree: no net reaches all eight tiles"
  }

  # Build the trees, scan_en's with its branches
  set names {}
  foreach net $nets {
    set name [$net getName]
    set branch_cells [dict create]
    if {$name eq "scan_en"} {
      set branch_cells [spine_tree_scan_branches $net $spine_y]
    } else {
      spine_tree_other_branch $net
    }
    spine_tree_build $net $spine_y $limit $branch_cells
    lappend names $name
  }
  puts "spine tree: [llength $nets] nets, $spine_tree_count repeaters"
  if {[llength [dict keys $spine_tree_branches]] > 0} {
    dict for {name columns} $spine_tree_branches {
      puts "spine tree: $name branches at columns [lsort $columns]"
    }
  }

  # Size the repeaters, then keep the trees from repair
  spine_tree_size $target_slew
  set tree_nets {}
  foreach name $spine_tree_cells {
    set inst [$block findInst $name]
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
  # Connect the repeaters' supply pins first, since global_connect leaves
  # the pins of a dont-touch instance alone
  global_connect
  set_dont_touch [get_cells $spine_tree_cells]
  set_dont_touch [get_nets $tree_nets]
  set file [open $::spine_tree_report w]
  foreach name $spine_tree_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $file [format "%-24s %-20s %8.1f %8.1f %s" $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[[$inst findITerm Y] getNet] getName]]
  }
  close $file
  return $names
}
