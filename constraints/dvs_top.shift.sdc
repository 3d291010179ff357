# Top constraints, scan shift

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift
# Hold scan_en high, because this mode times the chains alone.
set_case_analysis 1 [get_ports scan_en]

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

# Every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
