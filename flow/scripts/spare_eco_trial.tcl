# Spare inverter pair ECO trial

read_db $::env(INPUT)
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set cluster $::env(CLUSTER)

# Find the cluster's inverter pair and low tie
set first [$block findInst spare_${cluster}_inv2a]
set second [$block findInst spare_${cluster}_inv2b]
set low [$block findNet spare_${cluster}_low]
if {$first eq "NULL" || $second eq "NULL" || $low eq "NULL"} {
  error "trial: cluster $cluster has no inverter pair"
}
lassign [$first getLocation] cluster_x cluster_y

# Worst slack of the paths that end at a pin, setup or hold by kind
proc pin_slack {pin kind} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay $kind -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# Choose a flop data pin near the cluster with room on setup and hold
# The pair adds two inverter delays and the detour to the cluster, so the
# path must keep 200 ps of setup slack and 30 ps of hold slack.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
  lappend candidates [list $distance $inst]
}
set chosen ""
foreach item [lrange [lsort -integer -index 0 $candidates] 0 299] {
  lassign $item distance inst
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set pin [get_pins -quiet [$inst getName]/D]
  if {[llength $pin] != 1} continue
  set setup [pin_slack $pin max]
  set hold [pin_slack $pin min]
  if {$setup > 200e-12 && $hold > 30e-12 && $setup < 1.0 && $hold < 1.0} {
    set chosen [list $inst $iterm $net $setup $hold [ord::dbu_to_microns $distance]]
    break
  }
}
if {$chosen eq ""} {
  error "trial: no flop data pin near cluster $cluster with room on setup and hold"
}
lassign $chosen load load_iterm net setup hold distance
puts [format "trial: net %s into %s/D, %.1f um from the cluster, setup slack %.1f ps, hold slack %.1f ps" \
  [$net getName] [$load getName] $distance [expr {1e12 * $setup}] [expr {1e12 * $hold}]]

# Free the pair and its tie from dont_touch
$first setDoNotTouch 0
$second setDoNotTouch 0
$low setDoNotTouch 0

# Insert the pair between the net and the flop
[$first findITerm A] disconnect
[$second findITerm A] disconnect
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block eco_trial_middle]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set output [odb::dbNet_create $block eco_trial_output]
[$second findITerm Y] connect $output
$load_iterm disconnect
$load_iterm connect $output
$first setDoNotTouch 1
$second setDoNotTouch 1
$low setDoNotTouch 1

# Take the wires off the changed nets
set changed [list $net $middle $output $low]
foreach changed_net $changed {
  set wire [$changed_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Write the patched layout and the nets to route
# flow/scripts/spare_eco_route.py routes these nets alone from the DEF.
write_def $::env(OUTPUT)
set file [open $::env(NETS) w]
foreach changed_net $changed {
  puts $file [$changed_net getName]
}
close $file
puts "trial: [llength $changed] nets changed: [join [lmap changed_net $changed {$changed_net getName}] {, }]"
