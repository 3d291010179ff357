# Hand-off views of a routed level

read_db $::env(INPUT)
source flow/scripts/load.tcl
set output $::env(OUTPUT)
set design [[ord::get_db_block] getName]

# Write the abstract with every used layer blocked over the whole level
if {[string match *.lef $output]} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# Write the netlist with supply ports for LVS
if {[string match *.v $output]} {

  # Give each supply net a port where the level has none
  # The top is fed from bumps on its M9 straps and has no supply pins, and the
  # netlist would otherwise declare VDD and VSS as wires. The database is not
  # written, so the ports live in this session only.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
      set bterm [odb::dbBTerm_create $net [$net getName]]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      puts "views: port [$net getName] added for the supply net"
    }
  }

  # Leave out the fillers, so the netlist holds exactly the routed netlist's cells
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $fillers $output
  exit
}

# Read the constraints without the port drivers
# write_timing_model counts the clock port's driver into every arc, so the
# views are written from a copy without set_driving_cell.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set library [file rootname [file tail $output]]
file mkdir [file join [file dirname $output] logs]
set copy [file join [file dirname $output] logs $library.sdc]
set file [open $copy w]
foreach line [split $constraints \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $file $line
  }
}
close $file

# Time the built tree on the extracted wires
set ::clock_tree_built 1
read_sdc $copy
read_spef $::env(SPEF)
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "views: port budgets referenced to [sta::get_full_name $pin]"
}

# Write this corner's timing model, and report the session's timing after it
# Timing computed ahead of the model writer keeps the constraints' 5 fF port
# load in every clock-to-output arc: the writer removes the load, and the
# drivers' delays are not computed again (OpenSTA's issue 455, "Output-port
# external load changes don't invalidate the driver delay"). Written after
# reports, the top's arcs lay 10 to 16 ps above the latest paths at no load.
write_timing_model -library_name $library -cell_name $design $output
puts "views: wrote $output, library $library"
report_clock_latency -digits 1
report_checks -path_delay max -format summary
report_checks -path_delay min -format summary
