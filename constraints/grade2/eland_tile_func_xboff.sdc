create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift off and test mode idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# VDD_XB off: the clamp control register holds the clamps closed and the XB
# clock enable register holds the gate off. Both are SDFH or DFFHQN cells with
# only an inverted output, so a register value of 0 is QN = 1.
set_case_analysis 1 [get_pins u_slot_seq/clamp_open*/QN]
set_case_analysis 1 [get_pins u_slot_seq/xb_clock_on*/QN]

# channel buffers at the inputs, a neighbour's pin at the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# Every path between two tiles, or between a tile and a column end, has 833 -
# 28 - 50 = 755 ps for its two halves once the setup uncertainty and 50 ps of
# skew between the two registers are taken off. An input delay of 425 leaves
# the receiving tile 833 - 28 - 425 = 380 ps, an output delay of 430 leaves
# the sending tile 375 ps, and 380 + 375 = 755.
set column_in [get_ports {n_in_* n_seg_in s_in_* s_seg_in chain_in_* resp_in_*}]
set column_out [get_ports {n_out_* n_seg_out s_out_* s_seg_out chain_out_* resp_out_*}]
set_input_delay {*}$clk_mean -max 425 $column_in
set_input_delay {*}$clk_mean -min 0 $column_in
set_output_delay {*}$clk_mean -max 430 $column_out
set_output_delay {*}$clk_mean -min 0 $column_out

# The chains on clk enter tile 0 and leave tile 7 through one port buffer to
# the slice's scan ports at 417 ps, so the scan pins take 417 ps plus about
# 70 ps, as the west and east pins do. Between two tiles this leaves 318 +
# 318 ps of the 755.
set_input_delay {*}$clk_mean -max 487 [get_ports scan_in]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in]
set_output_delay {*}$clk_mean -max 487 [get_ports scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out]

# tile_id is tied to a different constant at the slice for each instance, so
# no case analysis can stand for it here. It is timed as a chain input.
set_input_delay {*}$clk_mean -max 425 [get_ports tile_id]
set_input_delay {*}$clk_mean -min 0 [get_ports tile_id]

# West and east pins meet the slice's block-column ports (333 ps) through one
# side-channel buffer and its wire, about 70 ps, so 405 ps each way.
set side_in [get_ports {w_in_* w_seg_in e_in_* e_seg_in}]
set side_out [get_ports {w_out_* w_seg_out e_out_* e_seg_out}]
set_input_delay {*}$clk_mean -max 405 $side_in
set_input_delay {*}$clk_mean -min 0 $side_in
set_output_delay {*}$clk_mean -max 405 $side_out
set_output_delay {*}$clk_mean -min 0 $side_out
