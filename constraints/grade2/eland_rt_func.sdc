create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift off and test mode idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]

# block-column ports
set side_in [get_ports {w_in_* w_seg_in e_in_* e_seg_in}]
set side_out [get_ports {w_out_* w_seg_out e_out_* e_seg_out}]
set_input_delay {*}$clk_mean -max 333 $side_in
set_input_delay {*}$clk_mean -min 0 $side_in
set_output_delay {*}$clk_mean -max 333 $side_out
set_output_delay {*}$clk_mean -min 0 $side_out

# column-end links, and slot_sync, which is distributed down the block column
# like them
set end_in [get_ports {n_in_* n_seg_in s_in_* s_seg_in slot_sync}]
set end_out [get_ports {n_out_* n_seg_out s_out_* s_seg_out}]
set_input_delay {*}$clk_mean -max 417 $end_in
set_input_delay {*}$clk_mean -min 0 $end_in
set_output_delay {*}$clk_mean -max 417 $end_out
set_output_delay {*}$clk_mean -min 0 $end_out

# Scan flops time their scan input whatever scan_en is, so the scan pins keep
# the column-end budget in functional mode. Chains 0 to 3 and 5 are on clk,
# chain 4 on pclk.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5]}]
set_input_delay {*}$clk_mean -max 417 $scan_clk_in
set_input_delay {*}$clk_mean -min 0 $scan_clk_in
set_output_delay {*}$clk_mean -max 417 $scan_clk_out
set_output_delay {*}$clk_mean -min 0 $scan_clk_out
set_input_delay {*}$pclk_mean -max 417 [get_ports {scan_in[4]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$pclk_mean -max 417 [get_ports {scan_out[4]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {scan_out[4]}]

# APB
set apb_in [get_ports {psel penable pwrite paddr pwdata}]
set apb_out [get_ports {prdata pready pslverr}]
set_input_delay {*}$pclk_mean -max 5000 $apb_in
set_input_delay {*}$pclk_mean -min 0 $apb_in
set_output_delay {*}$pclk_mean -max 5000 $apb_out
set_output_delay {*}$pclk_mean -min 0 $apb_out

# clk and pclk are asynchronous and meet only in the APB bridge, a four-phase
# handshake over two-stage synchronisers with the data held, and a flag of the
# core reset's extent synchronised to pclk. One clk period
# bounds every crossing path, less than the two synchroniser stages that the
# request or acknowledge takes, so the held data is settled when it is used.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets and pwr_ack are asynchronous, each taken by its own two-stage
# synchroniser, and pwr_req is synchronised by the power manager. One clk
# period bounds the wire between each pin and its register.
# rst_n also reaches the pready register through the asynchronous assertion
# of its pclk synchroniser, which stops APB responses at once; the same bound
# holds that path.
set async_in [get_ports {rst_n presetn por_n pwr_ack}]
set_max_delay 833 -ignore_clock_latency -from $async_in
set_max_delay 833 -ignore_clock_latency -to [get_ports pwr_req]
# no hold check against an asynchronous pin
set_false_path -hold -from $async_in
set_false_path -hold -to [get_ports pwr_req]
