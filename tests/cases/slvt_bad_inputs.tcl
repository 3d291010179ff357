# SLVT check bad inputs

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set check [file join $root tools check_slvt.tcl]
foreach name {INPUT OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SLVT CASES FAIL: $name is not set"
    exit 1
  }
}
set out $::env(OUT)
file mkdir $out

# Cases and the verdict that each must give
# The two limit cases put the level's share one cell above and exactly at
# 28%, so that the comparison itself is seen on both sides.
set expected {
  above_limit FAIL
  at_limit PASS
  tiles_above_limit FAIL
  count_unparsed FAIL
  count_alone FAIL
  missing_input FAIL
}

# Logic cells and SLVT cells of a block, as the check counts them
proc census {block} {
  set cells {}
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Copy the level with its share moved to a given number of SLVT cells
# LVT and RVT cells go to their SLVT twins, which have the same footprint.
proc swapped_copy {name target_of} {
  global out
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(INPUT)
  set block [[$db getChip] getBlock]
  lassign [census $block] cells slvt
  set target [{*}$target_of [llength $cells]]
  foreach inst $cells {
    if {$slvt >= $target} {
      break
    }
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL twin]} {
      continue
    }
    set other [$db findMaster $twin]
    if {$other eq "NULL"} {
      continue
    }
    $inst swapMaster $other
    incr slvt
  }
  if {$slvt != $target} {
    error "reached $slvt SLVT cells of $target"
  }
  set odb [file join $out $name.odb]
  odb::write_db $db $odb
  odb::dbDatabase_destroy $db
  puts "slvt case $name: $slvt of [llength $cells] cells in SLVT"
  return $odb
}
proc one_above {cells} {
  return [expr {$cells * 28 / 100 + 1}]
}
proc at_limit {cells} {
  return [expr {$cells * 28 / 100}]
}

# Environment of each case
proc make_case {name} {
  global out
  switch $name {
    above_limit {
      return [dict create INPUT [swapped_copy $name one_above]]
    }
    at_limit {
      return [dict create INPUT [swapped_copy $name at_limit]]
    }
    tiles_above_limit {
      return [dict create INPUT $::env(INPUT) ADD_CELLS 1000000 ADD_SLVT 300000]
    }
    count_unparsed {
      return [dict create INPUT $::env(INPUT) ADD_CELLS 36,000 ADD_SLVT 0]
    }
    count_alone {
      return [dict create INPUT $::env(INPUT) ADD_CELLS 1000]
    }
    missing_input {
      return [dict create INPUT [file join $out missing.odb]]
    }
  }
  error "no such case"
}

# Run the check on each case
set missed 0
foreach {name verdict} $expected {
  if {[catch {make_case $name} inputs]} {
    puts "slvt case $name: MISSED, the input could not be made: $inputs"
    incr missed
    continue
  }
  set environment [list INPUT [dict get $inputs INPUT]]
  foreach variable {ADD_CELLS ADD_SLVT} {
    if {[dict exists $inputs $variable]} {
      lappend environment $variable [dict get $inputs $variable]
    }
  }
  set log [file join $out $name.log]
  set status [catch {exec env -u ADD_CELLS -u ADD_SLVT {*}[lmap {k v} $environment {string cat $k = $v}] \
    openroad -no_init -no_splash -exit -threads 2 $check >& $log}]
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  set line [lsearch -inline -glob $lines "SLVT $verdict*"]
  set right [expr {$verdict eq "PASS" ? $status == 0 : $status != 0}]
  if {$line eq "" || !$right} {
    puts "slvt case $name: MISSED, expected $verdict, exit status [expr {$status ? "non-zero" : 0}] (see $log)"
    incr missed
  } else {
    puts "slvt case $name: $line"
  }
}

set count [expr {[llength $expected] / 2}]
if {$missed > 0} {
  puts "SLVT CASES FAIL: $missed of $count cases gave the wrong verdict"
  exit 1
}
puts "SLVT CASES PASS: $count cases gave their expected verdicts"
