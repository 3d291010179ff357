# SLVT share of a final level

# At the top, ADD_CELLS and ADD_SLVT give the eight tiles' counts, which the
# top's database holds only as macros, and the share is then also given for
# the whole block. Spare cells count as cells.

proc fail {message} {
  puts "SLVT FAIL: $message"
  exit 1
}

# Read the inputs
if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)]} {
  fail "no database [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {(INPUT unset)}}]"
}
set added {}
foreach name {ADD_CELLS ADD_SLVT} {
  if {[info exists ::env($name)]} {
    if {![string is integer -strict $::env($name)] || $::env($name) < 0} {
      fail "$name is not a count: \"$::env($name)\""
    }
    dict set added $name $::env($name)
  }
}
if {[dict size $added] == 1} {
  fail "ADD_CELLS and ADD_SLVT must be given together"
}
if {[catch {read_db $::env(INPUT)} message]} {
  fail "cannot read $::env(INPUT): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(INPUT)"
}

# Count logic cells, leaving out fill, decap, taps and macros
set cells 0
set slvt 0
set spares 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
if {$cells == 0} {
  fail "no logic cells in $::env(INPUT)"
}
puts "slvt: [$block getName] from $::env(INPUT)"
puts "slvt: fill, decap and tap cells left out: $physical"
puts "slvt: spare cells counted as cells: $spares"

# Compare each share with the limit
set limit 28.0
set failures {}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT in this level: %d of %d cells, %.3f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  lappend failures "in this level"
}
if {[dict size $added] == 2} {
  set cells [expr {$cells + [dict get $added ADD_CELLS]}]
  set slvt [expr {$slvt + [dict get $added ADD_SLVT]}]
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "SLVT with the tiles: %d of %d cells, %.3f%% (limit %.0f%%)" $slvt $cells $share $limit]
  if {$share > $limit} {
    lappend failures "with the tiles"
  }
}
if {[llength $failures] > 0} {
  fail "share above the limit [join $failures { and }]"
}
puts "SLVT PASS: every share at or under the limit"
