# Netlist and estimated parasitics of a level

# Usage: INPUT=level.odb OUTPUT=build/flat_sta/inputs/level THREADS=4 openroad -exit tools/flat_sta_inputs.tcl
# Writes OUTPUT.v and OUTPUT.spef. The SPEF holds placement estimates, not an
# extraction, so that flat timing can run before the levels are routed.

read_db $::env(INPUT)
source flow/scripts/load.tcl
set block [ord::get_db_block]
puts "flat inputs: [$block getName] from $::env(INPUT)"

# Write the netlist
file mkdir [file dirname $::env(OUTPUT)]
write_verilog $::env(OUTPUT).v
puts "flat inputs: wrote $::env(OUTPUT).v"

# Estimate the wires and write them
# Clock wires are estimated as M5, as in the clock tree stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(OUTPUT).spef
puts "flat inputs: wrote $::env(OUTPUT).spef (placement estimate)"
