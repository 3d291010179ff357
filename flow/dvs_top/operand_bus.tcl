# Buffer the operand bus along the spine

# Each operand bus net runs from its spine register's driver at the spine's
# centre to the same pin of all eight tiles, 360 um from the first column to
# the last. Unbuffered it carried 72 fF of wire, and its pins slewed 340 ps at
# the driver and 566 ps at the far tiles at the slow corner, against 320 ps;
# repair_design found these nets and left them as they were. Each net gets a
# buffer under each tile column, on the spine's centre line: the two inner
# buffers hang on the driver, and each outer one on the inner buffer of its
# side, so that no stage drives more than one column pitch of wire.
proc operand_bus_nets {} {
  set block [ord::get_db_block]
  set tile [$block findInst u_tile_0]
  set nets {}
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match op_* $name] || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tiles 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "dvs_tile"} {
        incr tiles
      }
    }
    if {$tiles == 8} {
      lappend nets $net
    }
  }
  return $nets
}

proc operand_driver {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  error "operand bus: no driver on the net of $pin"
}

proc buffer_operand_bus {spine_mid buffer_cell} {
  set block [ord::get_db_block]
  set nets [operand_bus_nets]
  if {[llength $nets] == 0} {
    error "operand bus: no net reaches all eight tiles"
  }
  estimate_parasitics -placement
  set index 0
  foreach net $nets {
    # Load pins by column, from the tiles' names
    set columns [dict create]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] ne "dvs_tile"} {
        continue
      }
      regexp {(\d+)$} [$inst getName] -> tile
      lassign [$load getAvgXY] ok x y
      dict lappend columns [expr {$tile % 4}] [list "[$inst getName]/[[$load getMTerm] getName]" $x]
    }
    set net_name [$net getName]
    # Outer columns first, then the inner ones take the outer buffers' inputs
    foreach {outer inner} {0 1 3 2} {
      set outer_pins {}
      foreach pin [dict get $columns $outer] {
        lappend outer_pins [lindex $pin 0]
        set outer_x [lindex $pin 1]
      }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins [get_pins $outer_pins] \
        -location [list [ord::dbu_to_microns $outer_x] $spine_mid] -buffer_name operand_buffer_$index \
        -net_name operand_net_$index
      incr index
      # insert_buffer appends a number to the name it is given, so the new
      # buffer is found as the driver of the outer pins
      set outer_buffer [operand_driver [lindex $outer_pins 0]]
      set inner_pins [list $outer_buffer/A]
      foreach pin [dict get $columns $inner] {
        lappend inner_pins [lindex $pin 0]
        set inner_x [lindex $pin 1]
      }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins [get_pins $inner_pins] \
        -location [list [ord::dbu_to_microns $inner_x] $spine_mid] -buffer_name operand_buffer_$index \
        -net_name operand_net_$index
      incr index
    }
  }
  puts "operand bus: [llength $nets] nets, $index buffers"
}
