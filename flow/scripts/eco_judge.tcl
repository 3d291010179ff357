# Extracted timing and electrical counts of a routed database

read_db $::env(INPUT)
source flow/scripts/load.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(SPEF)
}
constraints_on_parasitics $::env(SPEF)

# Write the worst slacks and the electrical count
set setup 1.0
set hold 1.0
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set setup [expr {min($setup, [sta::worst_slack_scene $scene max])}]
  set hold [expr {min($hold, [sta::worst_slack_scene $scene min])}]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set file [open $::env(JUDGEMENT) w]
puts $file "$setup $hold $electrical"
close $file
puts [format "eco: judged %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
  $::env(INPUT) [expr {1e12 * $setup}] [expr {1e12 * $hold}] $electrical]
report_check_types -max_slew -max_capacitance -violators
