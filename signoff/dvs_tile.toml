include = "signoff/dvs_tile.limits.toml"
design = "designs/dvs_tile.json"
patience = 2

[vars]
final = "build/dvs_tile/final"

[files]
synth = "build/dvs_tile/synth/dvs_tile.synth.v"
odb = "$final/dvs_tile.odb"
gds = "$final/dvs_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dvs_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvs_tile.shift.sdc"]

# Scan flops are swapped in and their chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the back end swaps every flop for its scan twin and stitches the chains by placement"

# The tile takes a pair's candidate numbers from its pair schedule, so the
# index field of each line (bits 61:58) is carried on the operand bus but
# never read here
[[allow]]
what = "unread_input"
names = ["op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]",
         "op_data[122]", "op_data[123]", "op_data[124]", "op_data[125]"]
reason = "the candidate numbers of a pair come from the tile's pair schedule, not from the line's index field"

# Power over the sustained traffic of the workload run, not the wait for the
# configuration orbit's gap that comes before it
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SRAMs of the top, which the testbench simulates around the tile
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# Boundary budgets of the tile: the top owns 60% of the period into the tile
# and 40% on the result path (specification, Boundary budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
