# Spare cluster map, cell boxes

read_db $::env(INPUT)
set block [ord::get_db_block]

# Write each placed cell's box, spares, logic and macros apart
set file [open $::env(OUTPUT) w]
set core [$block getCoreArea]
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  set box [$inst getBBox]
  set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "logic"}]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  if {$kind eq "spare"} {
    incr spares
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "spare map: $spares spares and the logic cells written to $::env(OUTPUT)"
