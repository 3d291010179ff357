# Flat timing of the top with its tiles

# Usage: MODE=func CORNER=slow OUTPUT=build/flat_sta/func_slow sta -no_init -exit tools/flat_sta.tcl
# TOP_NETLIST, TOP_SPEF, TILE_NETLIST and TILE_SPEF override the final views.

set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set label "$mode $corner"
file mkdir $output

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT TIMING ERROR $::label: $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc run {script} {
  if {[catch {uplevel 1 $script} message]} {
    fail $message
  }
}

set top_netlist [setting TOP_NETLIST build/dvs_top/final/dvs_top.v]
set top_spef [setting TOP_SPEF build/dvs_top/final/dvs_top.spef]
set tile_netlist [setting TILE_NETLIST build/dvs_tile/final/dvs_tile.v]
set tile_spef [setting TILE_SPEF build/dvs_tile/final/dvs_tile.spef]
set sdc constraints/dvs_top.$mode.sdc

# Count the port budgets from the register that the top's own timing takes
# Left to at_mean_arrival, a flat session takes the mean over the tiles'
# registers as well (tools/reference_sdc.tcl). PORT_REFERENCES names the
# folder of tools/port_reference.tcl's files, one a corner, taken in
# functional mode for both modes: the sign-off runs count both modes from the
# same register at each corner, while a session that reads the shift
# constraints, with scan_en held at 1, sees the gated registers unclocked
# and takes another.
if {[setting PORT_REFERENCES ""] ne ""} {
  source tools/reference_sdc.tcl
  set copy $output/$mode.sdc
  run {set reference [reference_sdc $sdc [setting PORT_REFERENCES ""]/func_$corner.txt $copy]}
  set sdc $copy
  puts "flat $label: port budgets count from $reference, as in the top's own timing"
}
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# Collect the timing libraries as flow/scripts/load.tcl does
# The kit's cells come first, because their ps and fF set the session's units
# and the SRAM views are in ns and pF.
if {![dict exists {slow SS fast FF} $corner]} {
  fail "corner must be slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]
set platform_dir [setting FLOW_HOME ""]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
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
foreach file [list {*}$libs $top_netlist $top_spef $tile_netlist $tile_spef $sdc /opt/signoff/sdc.tcl] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "flat $label: top $top_netlist, $top_spef"
puts "flat $label: tile $tile_netlist, $tile_spef"

# Read the libraries
# The kit's own suppression file is written for openroad, so its one message
# (STA-1212, a timing group on an output) is silenced here by number.
suppress_msg 1212
foreach lib $libs {
  run {read_liberty $lib}
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  fail "session units are not ps and fF"
}
puts "flat $label: [llength $libs] libraries read, units ps and fF"

# Link both levels
run {read_verilog $tile_netlist}
run {read_verilog $top_netlist}
run {link_design dvs_top}
foreach tile $tiles {
  set inst [get_cells -quiet $tile]
  if {[llength $inst] != 1} {
    fail "no instance $tile"
  }
  if {[get_property $inst ref_name] ne "dvs_tile" || ![get_property $inst is_hierarchical]} {
    fail "$tile is not the tile's netlist ([get_property $inst ref_name])"
  }
}
set tile_cells [get_cells -quiet -filter "ref_name == dvs_tile" *]
if {[llength $tile_cells] != [llength $tiles]} {
  fail "[llength $tile_cells] instances of dvs_tile, expected [llength $tiles]"
}

# Allow black boxes for the physical cells alone
# Taps and fillers have no Liberty view, so the link leaves them as black boxes.
set leaves 0
set physical 0
set rams 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  incr leaves
  set master [get_property $inst ref_name]
  if {[get_property $inst liberty_cell] eq "NULL"} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      fail "no Liberty view for [get_full_name $inst] ($master)"
    }
    incr physical
  } elseif {[string match fakeram* $master]} {
    incr rams
  }
}
puts "flat $label: linked dvs_top with [llength $tiles] tiles, $rams SRAMs, $leaves leaf instances ($physical taps and fillers)"

# Read the constraints against the built tree
set ::clock_tree_built 1
run {read_sdc $sdc}

# Release scan_en in shift mode
# With scan_en held at 1, OpenSTA disables the clock gates' rising CLK to
# GCLK arc, and every register behind a gate loses its clock. Left free,
# scan_en times the functional and the shift paths together at 10 ns, which
# covers the chains and adds only paths that also meet in functional mode.
if {$mode eq "shift"} {
  run {unset_case_analysis [get_ports scan_en]}
  puts "flat $label: scan_en left free, so functional paths are timed at the shift clock too"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_property $clock full_name] is not propagated after $sdc"
  }
}
foreach name [array names ::clock_arrival::chosen] {
  puts "flat $label: port budgets count from [lindex [split $name ,] 1]"
}

# Read each level's parasitics after the constraints
# A port load set after the SPEF would be timed wrongly until it is read again.
run {read_spef $top_spef}
foreach tile $tiles {
  run {read_spef -path $tile $tile_spef}
}
puts "flat $label: parasitics read for the top and [llength $tiles] tiles"

# Require every driver to be annotated
run {with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}}
set channel [open $output/annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no driver counts (see $output/annotation.txt)"
}

# Pass over drivers that have no load, such as unused SRAM outputs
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

# Check each listed driver for loads
# The search stops at the twentieth loaded one, because a cut SPEF leaves thousands.
set missing {}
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
  incr listed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not a pin of the design"
  }
  if {[has_loads $pin] && [llength [lappend missing $name]] >= 20} {
    break
  }
}
if {[llength $missing] > 0 || $partial > 0} {
  puts [join $missing \n]
  fail "parasitics incomplete: $unannotated unannotated drivers, loaded ones among them, and $partial partially unannotated"
}
if {$listed != $unannotated} {
  fail "read $listed of $unannotated unannotated drivers (see $output/annotation.txt)"
}
puts "flat $label: unannotated drivers $unannotated, all without loads; partially unannotated $partial"

# Sort the tile boundary pins and the tiles' registers
set into_tiles {}
set out_of_tiles {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into_tiles $pin
    } else {
      lappend out_of_tiles $pin
    }
  }
}
set tile_registers {}
foreach register [all_registers] {
  if {[string match u_tile_*/* [get_full_name $register]]} {
    lappend tile_registers $register
  }
}
puts "flat $label: [llength $into_tiles] tile inputs, [llength $out_of_tiles] tile outputs, [llength $tile_registers] tile registers"

# Time the whole design
set figures {}
foreach {check side} {setup max hold min} {
  run {set worst [sta::worst_slack_cmd $side]}
  if {$worst > 1e20} {
    fail "no $check paths"
  }
  dict set figures $check wns [ps $worst]
  dict set figures $check tns [ps [sta::total_negative_slack_cmd $side]]
  dict set figures $check count [sta::endpoint_violation_count $side]
  puts [format "flat %s: %s WNS %s ps, TNS %s ps, %d violating endpoints" $label $check \
    [dict get $figures $check wns] [dict get $figures $check tns] [dict get $figures $check count]]
}

# Require the active clock edge at every register
# This OpenSTA drops the rising CLK to GCLK arc of the kit's clock gates when
# SE is held high, as in shift, and the flops behind them then see only the
# falling edge. Such a register is timed by nothing, so it stops the session.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Leave out the spare flops, named spare_* and clocked by a tie cell
proc tied_spare {pin} {
  if {![regexp {(^|/)spare_[^/]+/[^/]+$} [get_full_name $pin]]} {
    return 0
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

set clock_pins {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[tied_spare $pin]} {
    incr spares
  } else {
    lappend clock_pins $pin
  }
}
puts "flat $label: $spares spare flops left out, their clock pins tied off"

set registers 0
set stopped {}
foreach pin $clock_pins {
  incr registers
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set paths [$vertex path_iterator $edge max]
  if {![$paths has_next]} {
    lappend stopped [get_full_name $pin]
  }
  $paths finish
}
puts "flat $label: [llength $stopped] of $registers register clock pins without their active clock edge"
if {[llength $stopped] > 0} {
  puts [join [lrange $stopped 0 9] \n]
  fail "[llength $stopped] of $registers registers get no active clock edge, first [lindex $stopped 0]"
}

# Report clock insertion and spread at the registers of each level
# A register's insertion is the latest arrival of its clock's rising edge.
# The top's own registers form one group and each tile's registers another.
set arrivals {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {![regexp {^(u_tile_\d+)/} $name -> group]} {
    set group top
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $name"
  }
  dict lappend arrivals $group $arrival
}
set means {}
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $group $mean
  puts [format "flat %s: clock at %s registers of %s: insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
    $label [llength $values] $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set all [concat {*}[dict values $arrivals]]
set tile_means [dict values [dict remove $means top]]
puts [format "FLAT CLOCK %s %s: insertion %.1f to %.1f ps, skew %.1f ps; top mean %.1f, tile means %.1f to %.1f ps" \
  $mode $corner [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [dict get $means top] \
  [tcl::mathfunc::min {*}$tile_means] [tcl::mathfunc::max {*}$tile_means]]

# Report the worst paths, overall and by place
# Each search runs once, because a search from every tile register takes
# more than a minute on the flat design.
set groups [dict create \
  all {} \
  into_tiles [list -through $into_tiles] \
  out_of_tiles [list -through $out_of_tiles] \
  inside_tiles [list -from $tile_registers -to $tile_registers]]
set detail {-fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks detail full 0
foreach {check side} {setup max hold min} {
  dict for {group options} $groups {
    run {set ends [find_timing_paths -path_delay $side -group_path_count 5 {*}$options]}
    if {[llength $ends] == 0} {
      fail "no $check path $group"
    }
    puts "flat $label: five worst $check paths, $group"
    foreach end $ends {
      puts [format "  %9.1f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    sta::redirect_file_begin $output/${check}_$group.txt
    sta::report_path_ends $ends
    sta::redirect_file_end
    dict set figures $check $group [format %.1f [get_property [lindex $ends 0] slack]]
  }
}

# Report the hold paths to named pins with their clock paths in full
# FLAT_HOLD_TO lists endpoint pins; each gets a file of its own. A pin that is
# not found, or has no hold path, fails the session.
set index 0
foreach name [setting FLAT_HOLD_TO ""] {
  run {set pin [get_pins $name]}
  run {set ends [find_timing_paths -to $pin -path_delay min]}
  if {[llength $ends] == 0} {
    fail "no hold path to $name"
  }
  incr index
  run {report_checks -to $pin -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 \
    > $output/hold_to_$index.txt}
  puts "flat $label: hold path to $name written to $output/hold_to_$index.txt"
}

# Summarize
set met [expr {[dict get $figures setup wns] >= 0 && [dict get $figures hold wns] >= 0}]
foreach check {setup hold} {
  puts [format "FLAT %s %s %s: WNS %s ps, TNS %s ps, %d violating; worst into tiles %s, out of tiles %s, inside tiles %s ps" \
    $mode $corner $check [dict get $figures $check wns] [dict get $figures $check tns] \
    [dict get $figures $check count] [dict get $figures $check into_tiles] \
    [dict get $figures $check out_of_tiles] [dict get $figures $check inside_tiles]]
}
puts "[expr {$met ? {FLAT TIMING MET} : {FLAT TIMING VIOLATED}}] $label"
exit 0
