# Fill, final database and extracted timing

read_db $::env(INPUT)
source flow/scripts/load.tcl
source flow/scripts/report_corners.tcl
set reports [file dirname $::env(OUTPUT)]

# Rename nets that carry a port's name but have left its port
# Stitching moves each scan_out port off the constant net that synthesis
# gave it, and that net keeps the port's name. A netlist written from the
# database would then tie the port low beside its chain's last flop.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {\[ _ \] {}} $name]_constant"
    puts "final: net $name renamed, as its port is not on it"
  }
}

# Write the netlist ahead of fill, which adds only physical cells
write_verilog [file rootname $::env(OUTPUT)].v

# Fill the rows
# Decaps are left out, because after routing their M1 can come too close to
# the wires. Each flavour needs its own fillers, because the placer matches
# the implant of the neighbouring cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# Extract, then read the constraints against the extracted tree
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Annotate each corner on its own
# The SPEF is read after the constraints, because a port load set later is
# timed wrongly until the parasitics are read again.
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
constraints_on_parasitics $spef

# Report extracted timing
report_cell_mix final
report_design_area
report_wire_length -net * -detailed_route -summary
report_corners final
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save a picture of the routed layout
save_image -width 640 [file rootname $::env(OUTPUT)].png
