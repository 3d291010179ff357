# Spine path budgets

# The top owns 60% of the period on paths into a tile and 40% on the result
# path. Into a tile, the top's share is the arrival at the tile pin. On the
# result path it runs from the tile pin to the capture register, setup and
# uncertainty included: the period less the pin's arrival and slack. That
# share does not depend on the tile view's clock arrival, which is not
# physical while the clocks are ideal.
set period [get_property [get_clocks clk] period]
set input_budget [expr {0.60 * $period}]
set output_budget [expr {0.40 * $period}]

proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set report [open $reports/spine_paths.txt w]
proc report_line {args} {
  upvar report report
  set line [format "%-30s %5s  %-30s %7s %7s %7s  %s" {*}$args]
  puts $report $line
  puts $line
}
report_line group pins "worst pin" share budget margin ""

# Operand bus, enable and reset into the tiles
foreach {group pattern} {
  "operand bus into tiles" {u_tile_*/op_data* u_tile_*/op_valid* u_tile_*/op_first u_tile_*/op_cfg}
  "enable into tiles" {u_tile_*/pipe_en}
  "reset into tiles" {u_tile_*/rst_n}
} {
  set pins [get_pins $pattern]
  set worst -1e30
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival > $worst} {
      set worst $arrival
      set name [get_full_name $pin]
    }
  }
  set margin [expr {$input_budget - $worst}]
  report_line $group [llength $pins] $name [format %.1f $worst] [format %.1f $input_budget] \
    [format %.1f $margin] [expr {$margin >= 0 ? "met" : "MISSED"}]
}

# Results from the tiles to the top's capture registers
set pins [get_pins {u_tile_*/res_valid u_tile_*/res_data*}]
set worst -1e30
foreach pin $pins {
  set share [expr {$period - [get_property $pin slack_max] - [pin_arrival $pin]}]
  if {$share > $worst} {
    set worst $share
    set name [get_full_name $pin]
  }
}
set margin [expr {$output_budget - $worst}]
report_line "results from tiles" [llength $pins] $name [format %.1f $worst] [format %.1f $output_budget] \
  [format %.1f $margin] [expr {$margin >= 0 ? "met" : "MISSED"}]

# Enable and reset spine registers to the top's capture registers, a whole cycle
set spine_registers [get_cells {u_sequencer.enable_spine* u_sequencer.reset_spine*}]
set captures [get_cells {enable_* reset_*}]
set ends [find_timing_paths -from $spine_registers -to $captures -path_delay max \
  -group_path_count 100 -endpoint_path_count 1]
set worst 1e30
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack < $worst} {
    set worst $slack
    set name [get_full_name [$path_end pin]]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  }
}
report_line "enable, reset to top captures" [llength $ends] $name [format %.1f $arrival] \
  [format %.1f [expr {$arrival + $worst}]] [format %.1f $worst] [expr {$worst >= 0 ? "met" : "MISSED"}]
close $report

# Report each tile's input arrivals and slews at the slow corner, derates included
set scene [expr {"slow" in [sta::scenes] ? "slow" : [lindex [sta::scenes] 0]}]
set file [open $reports/spine_tiles.txt w]
set line [format "%-9s %5s %9s %9s %9s %8s  %s" tile pins earliest latest budget "slew" "worst slew pin"]
puts $file $line
puts $line
for {set tile 0} {$tile < 8} {incr tile} {
  set pins [get_pins "u_tile_$tile/op_* u_tile_$tile/pipe_en u_tile_$tile/rst_n"]
  set earliest 1e30
  set latest -1e30
  set timed 0
  foreach {delay} {min max} {
    foreach path_end [find_timing_paths -to $pins -path_delay $delay -scenes $scene \
        -group_path_count [llength $pins] -endpoint_path_count 1] {
      set arrival [expr {[$path_end data_arrival_time] * 1e12}]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      if {$delay eq "max"} {
        incr timed
      }
    }
  }
  set worst_slew 0
  set worst_pin ""
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "%-9s %5d %9.1f %9.1f %9.1f %8.1f  %s" u_tile_$tile $timed $earliest $latest \
    $input_budget $worst_slew $worst_pin]
  puts $file $line
  puts $line
}
close $file

# Write the worst path of each group in full
set fields {-format full_clock_expanded -fields {fanout cap slew} -digits 1}
report_checks -path_delay max -to [get_pins {u_tile_*/op_* u_tile_*/pipe_en u_tile_*/rst_n}] {*}$fields \
  > $reports/spine_paths_in.txt
report_checks -path_delay max -through [get_pins {u_tile_*/res_*}] {*}$fields > $reports/spine_paths_out.txt
report_checks -path_delay max -from $spine_registers -to $captures {*}$fields > $reports/spine_paths_capture.txt

# Report where the spine and capture registers landed
set file [open $reports/spine_paths.txt a]
foreach {label pattern} {
  "operand spine register" {^u_spine\.}
  "enable spine register" {^u_sequencer\.enable_spine}
  "reset spine register" {^u_sequencer\.reset_spine}
  "result capture registers" {^u_sorter\.g_capture}
  "enable and reset captures" {^(enable|reset)_}
} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
  }
  set line [format "%-26s %4d  x %6.1f to %6.1f  y %6.1f to %6.1f" $label [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  puts $file $line
  puts $line
}
close $file
