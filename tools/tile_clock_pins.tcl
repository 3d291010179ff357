# Transition at each tile's clock pin in the top's final layout
# Usage: INPUT=final.odb SPEF=final.spef SDC=mode.sdc CORNERS=slow \
#          MACRO_LIBS_SLOW="sram libs, tile view" OUTPUT=file.tsv \
#          openroad -exit tools/tile_clock_pins.tcl
# The top is loaded as tools/port_reference.tcl loads it, one corner a
# session. OUTPUT gets one line a tile instance: its name and the latest
# rising and falling transition at its clock pin, in ps. No tile, or a
# clock pin with no transition, is an error.
proc fail {message} {
  puts "TILE CLOCK PINS ERROR: $message"
  exit 1
}
foreach name {INPUT SPEF SDC CORNERS OUTPUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(INPUT) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  fail "name one corner, not $::env(CORNERS)"
}
if {[catch {
  read_db $::env(INPUT)
  source flow/scripts/load.tcl
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} message]} {
  fail $message
}
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dvs_tile"} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] ||
      $rise <= 0 || $fall <= 0} {
    fail "$name/clk has no transition (rise '$rise', fall '$fall')"
  }
  lappend lines [format "%s\t%.2f\t%.2f" $name $rise $fall]
}
if {[llength $lines] == 0} {
  fail "no dvs_tile instance in $::env(INPUT)"
}
set file [open $::env(OUTPUT).tmp w]
puts $file "instance\trise_ps\tfall_ps"
puts $file [join [lsort $lines] \n]
close $file
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "tile clock pins: $::env(CORNERS), [llength $lines] tiles, written to $::env(OUTPUT)"
