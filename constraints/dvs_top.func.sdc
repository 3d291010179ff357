# Top constraints, functional mode

# Clock
set clk_period 891
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional operation
# Hold scan_en low, because it never switches in this mode. Left free, it would
# be timed at the full clock rate as a net to every flop. The scan flops keep
# their SI checks, so hold on the chains is still repaired with this file.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# Derate the tiles' clock-to-output arcs by their own spread
# A tile view gives each output one arc, at the tile's latest path, and the
# global derates scale that arc for hold as well as for setup. The tile's
# earliest path is 2.4 to 5.4% shorter than the arc, and its latest up to 1.5%
# longer, at every corner (make check-view-arcs, which fails when these
# derates stop covering them), so the tile's arcs take 0.95 x 0.937 early and
# 1.05 x 1.019 late. Flat timing has no tile cell, and the lines are skipped.
set tile_cells [get_lib_cells -quiet */dvs_tile]
if {[llength $tile_cells] > 0} {
  set_timing_derate -early 0.89 -cell_delay $tile_cells
  set_timing_derate -late 1.07 -cell_delay $tile_cells
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Candidate bus from the adjacent muon sorter
set candidate_inputs [get_ports cand_*]
set_input_delay {*}$outside -max 360 $candidate_inputs
set_input_delay {*}$outside -min 0 $candidate_inputs

# Level-1 accept and readout
set accept_inputs [get_ports {l1a_* ro_ready}]
set_input_delay {*}$outside -max 420 $accept_inputs
set_input_delay {*}$outside -min 0 $accept_inputs

# The crossing number travels with the readout data under one handshake, so
# it has the readout's budget.
set readout_outputs [get_ports {ro_valid ro_data* ro_bx*}]
set_output_delay {*}$outside -max 400 $readout_outputs
set_output_delay {*}$outside -min 0 $readout_outputs

# Pairs to the global trigger and status
set pair_outputs [get_ports {pair_* sts_flags*}]
set_output_delay {*}$outside -max 450 $pair_outputs
set_output_delay {*}$outside -min 0 $pair_outputs

# Reset
set_input_delay {*}$outside -max 420 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 420 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
