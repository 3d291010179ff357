# Top floorplan

# Link against the abstracts, then read the timing views
# The shared loader sets wire parasitics, which needs a linked design.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design dvs_top
source flow/scripts/load.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract for $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Take macro sizes from their abstracts
lassign [master_size dvs_tile] tile_width tile_height
lassign [master_size fakeram7_256x32] table_width table_height
lassign [master_size fakeram_256x128] ring_width ring_height
puts "tile $tile_width x $tile_height, table SRAM $table_width x $table_height, ring SRAM $ring_width x $ring_height"

# Plan the regions
set channel 8.0
set spine_height 18.0
set head_width 30.0
set margin 1.08
set halo 1.0
set core_width [expr {ceil((2 * $head_width + 4 * $tile_width + 3 * $channel) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $tile_height + $spine_height) / $row_height) * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles in two rows facing the spine
set spine_y0 [expr {$core_y0 + $tile_height}]
set spine_y1 [expr {$core_y1 - $tile_height}]
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]
set tiles [insts_of dvs_tile]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}
# Steps of 0.432 um keep the tiles on sites and their M5 pins on tracks.
set tile_x0 [snap [expr {$core_x0 + $head_width}] 0.432]
set tile_pitch [snap [expr {$tile_width + $channel}] 0.432]
foreach inst $tiles {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$tile_x0 + $column * $tile_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation MX
  }
}

# Place the table SRAMs in two columns with pins facing east
# The trigonometry tables take the column nearer the spine because they feed all four products.
set column_gap 6.5
set west_column $core_x0
set east_column [expr {$west_column + $table_width + $column_gap}]
set tables [insts_of fakeram7_256x32]
if {[llength $tables] != 4} {
  error "expected 4 table SRAMs, found [llength $tables]"
}
foreach inst $tables {
  set name [$inst getName]
  set x [expr {[string match *trig* $name] ? $east_column : $west_column}]
  if {[string match *feeder_a* $name]} {
    set y $spine_y1
  } elseif {[string match *feeder_b* $name]} {
    set y [expr {$spine_y0 - $table_height}]
  } else {
    error "table SRAM $name belongs to no feeder lane"
  }
  place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y $row_height]] -orientation MY
}

# Place the ring buffer SRAM on the spine with pins facing west
# A gap to the east edge lets the pair outputs climb over the SRAM to their pins.
set east_gap 2.0
set rings [insts_of fakeram_256x128]
if {[llength $rings] != 1} {
  error "expected 1 ring SRAM, found [llength $rings]"
}
set ring_x [snap [expr {$core_x1 - $east_gap - $ring_width}] 0.432]
set ring_y [snap [expr {$spine_mid - $ring_height / 2}] $row_height]
place_macro -macro_name [[lindex $rings 0] getName] -location [list $ring_x $ring_y] -orientation R0

# Report macro placement and pin sides
foreach inst [concat $tiles $tables $rings] {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    if {$ok} {
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      incr count
    }
  }
  set dx [expr {$sum_x / $count - $center_x}]
  set dy [expr {$sum_y / $count - $center_y}]
  if {abs($dx) > abs($dy)} {
    set side [expr {$dx > 0 ? "east" : "west"}]
  } else {
    set side [expr {$dy > 0 ? "north" : "south"}]
  }
  puts [format "macro %-40s %-16s %-3s at (%8.3f, %8.3f) pins %s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $side]
}

# Fix the macros and give each its keep-out
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [concat $tiles $tables $rings] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Cut rows under the macros and their keep-out
# Rows shorter than 7 um go too, which keeps the channels between tiles and
# between the table SRAMs free for routing.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 7.0
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Place candidate, clock and reset pins on the west edge at the spine
# Lane A's bits run north of the clock and lane B's south, three M4 tracks
# apart and centred on the spine.
set west_pins {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend west_pins "cand_data\[$bit\]"
}
lappend west_pins cand_valid cand_orbit clk rst_n
for {set bit 48} {$bit < 96} {incr bit} {
  lappend west_pins "cand_data\[$bit\]"
}
set track 0.048
set west_pitch [expr {3 * $track}]
set west_top [expr {0.012 + round(($spine_mid + [llength $west_pins] / 2 * $west_pitch - 0.012) / $track) * $track}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0.096 [format %.3f $west_top]] -pin_size {0.192 0.024} \
    -force_to_die_boundary
  set west_top [expr {$west_top - $west_pitch}]
}

# Place pair pins on the east edge around the spine
set pair_pins [get_ports pair_*]
set east_y0 [expr {$spine_mid - 20}]
set east_y1 [expr {$spine_mid + 20}]
set_io_pin_constraint -pin_names $pair_pins -region right:$east_y0-$east_y1

# Place each tile's scan chains on the south edge under a channel
# From the east head the far tiles' scan inputs were 450 um away and missed
# setup in func, where the tile's view keeps their setup check. Under the
# tiles, the global router did not take the nets straight over the lower
# tile on M7, whose two-dimensional capacity there is small: on M4 and M5
# pins, and on M7 pins as well, it ran them along the die edge and up the
# channels on M2 to M4, 180 to 230 um, and the port buffers' inputs slewed
# up to 489 ps. The pins of each column's two tiles therefore sit at the foot
# of the nearest channel between tiles (the last two columns share the
# third), and their nets climb that channel to the spine.
set top_chains 4
set tile_chains 4
foreach {column channel} {0 0 1 1 2 2 3 2} {
  set scan_pins {}
  foreach tile [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set bit [expr {$top_chains + $tile_chains * $tile + $chain}]
      lappend scan_pins {*}[get_ports "scan_in\[$bit\]"] {*}[get_ports "scan_out\[$bit\]"]
    }
  }
  if {[llength $scan_pins] != 4 * $tile_chains} {
    error "floorplan: [llength $scan_pins] scan pins found for column $column"
  }
  dict lappend channel_pins $channel {*}$scan_pins
}
dict for {channel scan_pins} $channel_pins {
  set channel_x0 [expr {$tile_x0 + $channel * $tile_pitch + $tile_width + 0.5}]
  set channel_x1 [expr {$tile_x0 + ($channel + 1) * $tile_pitch - 0.5}]
  set_io_pin_constraint -pin_names $scan_pins -region bottom:$channel_x0-$channel_x1
  puts [format "floorplan: %d scan pins at the foot of channel %d, %.3f to %.3f um" [llength $scan_pins] $channel \
    $channel_x0 $channel_x1]
}

# Place readout, accept, status, scan enable and the top's own chains on the
# south edge of the east head
set south_pins [get_ports {ro_* l1a_* sts_flags* scan_en}]
for {set bit 0} {$bit < $top_chains} {incr bit} {
  lappend south_pins {*}[get_ports "scan_in\[$bit\]"] {*}[get_ports "scan_out\[$bit\]"]
}
set south_x0 [expr {$core_x1 - $head_width}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x0-$core_x1

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Report the pin sides
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $core_x0} {
    set side west
  } elseif {$x > $core_x1} {
    set side east
  } elseif {$y < $core_y0} {
    set side south
  } else {
    set side north
  }
  regsub {\[.*} [$bterm getName] {} bus
  dict lappend pin_sides "$side $bus" $x
}
dict for {key xs} $pin_sides {
  puts "pins $key: [llength $xs]"
}

# Report the plan as built
set east_head [expr {$core_x1 - ($tile_x0 + 3 * $tile_pitch + $tile_width)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  $die_x1 $die_y1 $core_width $core_height $core_x0 $core_y0]
puts [format "spine %.3f to %.3f um (%.3f um high), heads %.3f and %.3f um wide, channels %.3f um" \
  $spine_y0 $spine_y1 [expr {$spine_y1 - $spine_y0}] [expr {$tile_x0 - $core_x0}] $east_head \
  [expr {$tile_pitch - $tile_width}]]
write_db $::env(OUTPUT)
