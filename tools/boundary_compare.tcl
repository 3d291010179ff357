# Tile boundary paths in one timing

# Usage: TIMING=flat CORNER=slow OUTPUT=build/boundary sta -no_init -exit tools/boundary_compare.tcl
# TIMING views times the top on the tile's Liberty view from TILE_VIEWS, and
# flat links both netlists as tools/flat_sta.tcl does. The slow corner is timed
# for setup and the fast one for hold, in functional mode. TOP_NETLIST,
# TOP_SPEF, TILE_NETLIST and TILE_SPEF override the final views.

set timing $::env(TIMING)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set mode func
set label "$timing $mode $corner"

# Remove the last table
# The table is written last, under a temporary name, so that a failed session
# leaves none behind.
set table $output/${timing}_$corner.tsv
file mkdir $output
file delete $table

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "BOUNDARY ERROR $::label: $message"
  exit 1
}

proc run {script} {
  if {[catch {uplevel 1 $script} message]} {
    fail $message
  }
}

if {$timing ni {views flat}} {
  fail "timing must be views or flat"
}
if {![dict exists {slow SS fast FF} $corner]} {
  fail "corner must be slow or fast"
}
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set top_netlist [setting TOP_NETLIST build/dvs_top/final/dvs_top.v]
set top_spef [setting TOP_SPEF build/dvs_top/final/dvs_top.spef]
set tile_netlist [setting TILE_NETLIST build/dvs_tile/final/dvs_tile.v]
set tile_spef [setting TILE_SPEF build/dvs_tile/final/dvs_tile.spef]
set tile_lib [setting TILE_VIEWS build/dvs_tile/views]/dvs_tile_$corner.lib
set sdc constraints/dvs_top.$mode.sdc

# Count the port budgets from the register that the top's own timing takes,
# in both timings (tools/reference_sdc.tcl, as in tools/flat_sta.tcl)
if {[setting PORT_REFERENCES ""] ne ""} {
  source tools/reference_sdc.tcl
  set copy $output/${timing}_$corner.sdc
  run {set reference [reference_sdc $sdc [setting PORT_REFERENCES ""]/${mode}_$corner.txt $copy]}
  set sdc $copy
  puts "boundary $label: port budgets count from $reference, as in the top's own timing"
}
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# Collect the kit's libraries as tools/flat_sta.tcl does
# The kit's cells come first, because their ps and fF set the session's units
# and the SRAM views are in ns and pF.
set tag [dict get {slow SS fast FF} $corner]
set lib_dir [setting FLOW_HOME ""]/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {L R SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_*.lib*]
    if {[llength $found] == 0} {
      fail "no $family ${flavour}VT $tag library in $lib_dir"
    }
    lappend libs {*}$found
  }
}
lappend libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x128.lib

# Check the inputs
if {$timing eq "views"} {
  lappend libs $tile_lib
  set inputs [list {*}$libs $top_netlist $top_spef $sdc /opt/signoff/sdc.tcl]
} else {
  set inputs [list {*}$libs $top_netlist $top_spef $tile_netlist $tile_spef $sdc /opt/signoff/sdc.tcl]
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "boundary $label: top $top_netlist, $top_spef"
if {$timing eq "views"} {
  puts "boundary $label: tile $tile_lib"
} else {
  puts "boundary $label: tile $tile_netlist, $tile_spef"
}

# Read the libraries
# STA-1212 (a timing group on an output) is silenced as in tools/flat_sta.tcl.
suppress_msg 1212
foreach lib $libs {
  run {read_liberty $lib}
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  fail "session units are not ps and fF"
}

# Link the top, with the tile as a cell or as its netlist
if {$timing eq "flat"} {
  run {read_verilog $tile_netlist}
}
run {read_verilog $top_netlist}
run {link_design dvs_top}
foreach tile $tiles {
  set inst [get_cells -quiet $tile]
  if {[llength $inst] != 1} {
    fail "no instance $tile"
  }
  if {[get_property $inst ref_name] ne "dvs_tile"} {
    fail "$tile is a [get_property $inst ref_name]"
  }
  if {$timing eq "flat" && ![get_property $inst is_hierarchical]} {
    fail "$tile is not the tile's netlist"
  }
  if {$timing eq "views" && [get_property $inst liberty_cell] eq "NULL"} {
    fail "$tile has no Liberty view"
  }
}

# Allow black boxes for the physical cells alone
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  incr leaves
  set master [get_property $inst ref_name]
  if {[get_property $inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    fail "no Liberty view for [get_full_name $inst] ($master)"
  }
}
puts "boundary $label: linked dvs_top with [llength $tiles] tiles, $leaves leaf instances"

# Read the constraints against the built tree
set ::clock_tree_built 1
run {read_sdc $sdc}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_property $clock full_name] is not propagated after $sdc"
  }
}

# Read the parasitics after the constraints
# A port load set after the SPEF would be timed wrongly until it is read again.
run {read_spef $top_spef}
if {$timing eq "flat"} {
  foreach tile $tiles {
    run {read_spef -path $tile $tile_spef}
  }
}

# Require every loaded driver to be annotated
proc has_loads {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

run {with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no driver counts"
}
set listed 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "full" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$section ne "full" || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not a pin of the design"
  }
  if {[has_loads $pin]} {
    fail "unannotated driver $name has loads"
  }
  incr listed
}
if {$partial > 0 || $listed != $unannotated} {
  fail "parasitics incomplete: $partial partially unannotated drivers, $listed of $unannotated unannotated drivers listed"
}
puts "boundary $label: parasitics read, $unannotated unannotated drivers, all without loads"

# Sort the tile pins by direction
# The view lists VDD and VSS as plain inputs, so they are left out by name.
set boundary {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk VDD VSS}} {
      continue
    }
    switch [get_property $pin direction] {
      input {lappend boundary $pin in}
      output {lappend boundary $pin out}
      default {fail "[get_full_name $pin] is neither an input nor an output"}
    }
  }
}
puts "boundary $label: [expr {[llength $boundary] / 2}] tile pins"

# Find where a path crosses the tile pin
# In the flat timing the tile pin is hierarchical and no point of a path, so
# the crossing is the leaf pin on the tile's side of the net: its first load
# for an input and its driver for an output.
proc crossing_pins {pin direction} {
  if {$::timing eq "views"} {
    return [list $pin]
  }
  regexp {^[^/]+} [get_full_name $pin] tile
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[$leaf is_leaf] && [string match $tile/* [get_full_name $leaf]]
        && [get_property $leaf direction] eq [dict get {in input out output} $direction]} {
      lappend found $leaf
    }
  }
  $pins finish
  return $found
}

# Time the design
run {set wns [sta::worst_slack_cmd $side]}
if {$wns > 1e20} {
  fail "no $check paths"
}
puts "boundary $label: timed, worst $check slack [format %.1f [sta::time_sta_ui $wns]] ps"

# Find the worst path through each tile pin
# A search returns the worst path of each group (clk and the asynchronous
# checks). The next search frees them, so each is read before the next.
set rows {}
set timed 0
set count 0
set pin_objects {}
foreach {pin direction} $boundary {
  set name [get_full_name $pin]
  dict set pin_objects $name $pin
  set crossings [crossing_pins $pin $direction]
  run {set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]}
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [dict get $worst slack]} {
      set worst [dict create slack $slack end $end]
    }
  }
  if {$worst eq ""} {
    lappend rows [list $name $direction - - - - - - -]
  } else {
    set end [dict get $worst end]
    set point ""
    foreach candidate [get_property $end points] {
      if {[get_property $candidate pin] in $crossings} {
        set point $candidate
        break
      }
    }
    if {$point eq ""} {
      fail "the worst $check path through $name has no point at the tile's side of the pin"
    }
    set leaf [get_property $point pin]
    set edge [dict get {^ rise v fall} [$point edge]]
    lappend rows [list $name $direction [format %.2f [dict get $worst slack]] \
      [format %.2f [get_property $point arrival]] [format %.2f [get_property $leaf slew_${side}_$edge]] \
      $edge [get_full_name $leaf] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    incr timed
  }
  if {[incr count] % 200 == 0} {
    puts "boundary $label: $count of [expr {[llength $boundary] / 2}] tile pins searched"
  }
}
puts "boundary $label: $timed of $count tile pins on a $check path"

# Report the ten worst paths each way in full
set detail {-fields {slew cap input_pins} -digits 1}
sta::parse_report_path_options report_checks detail full 0
set summary {}
sta::redirect_file_begin $output/${timing}_${corner}_paths.txt
foreach direction {in out} {
  set ranked {}
  foreach row $rows {
    if {[lindex $row 1] eq $direction && [lindex $row 2] ne "-"} {
      lappend ranked $row
    }
  }
  set ranked [lsort -real -index 2 $ranked]
  foreach row [lrange $ranked 0 9] {
    set ends [find_timing_paths -path_delay $side -through [dict get $pin_objects [lindex $row 0]] \
      -group_path_count 1 -endpoint_path_count 1]
    sta::report_line "Tile pin [lindex $row 0], crossed at [lindex $row 6]\n"
    sta::report_path_ends $ends
  }
  if {[llength $ranked] > 0} {
    lappend summary "[dict get {in into out {out of}} $direction] tiles [lindex $ranked 0 2] ps at [lindex $ranked 0 0]"
  }
}
sta::redirect_file_end

# Write the table
set channel [open $table.part w]
puts $channel "# boundary $timing $mode $corner $check"
puts $channel [join {pin direction slack arrival slew edge crossing startpoint endpoint} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
puts $channel "# end [llength $rows] pins"
close $channel
file rename -force $table.part $table

puts "BOUNDARY $timing $mode $corner $check: $timed tile pins timed, worst [join $summary {, }]; table $table"
exit 0
