source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_media -period 1250 [get_ports clk_media]
set_clock_uncertainty -setup 38 [get_clocks clk_media]
set_clock_uncertainty -hold 8 [get_clocks clk_media]

# Functional mode: scan_en is held low, so the scan inputs of the flops and
# the test enables of the clock gates carry no functional path. scan_en and
# the shift paths are timed in shift mode, where scan_en is free.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# clk_core: ingress
set core_edge [at_mean_arrival clk_core]
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_first ingress_last}]
set_input_delay {*}$core_edge -max 450 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 450 [get_ports ingress_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ingress_ready]

# clk_core: status
set_input_delay {*}$core_edge -max 550 [get_ports status_ready]
set_input_delay {*}$core_edge -min 0 [get_ports status_ready]
set_output_delay {*}$core_edge -max 550 [get_ports {status_valid status_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {status_valid status_data[*]}]

# clk_core: scan chains 0 to 14
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge -max 500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# clk_media: egress
set media_edge [at_mean_arrival clk_media]
set_input_delay {*}$media_edge -max 500 [get_ports egress_ready]
set_input_delay {*}$media_edge -min 0 [get_ports egress_ready]
set egress_outputs [get_ports {egress_valid egress_data[*] egress_tag[*] egress_first egress_last
  egress_sector_first egress_sector_last}]
set_output_delay {*}$media_edge -max 500 $egress_outputs
set_output_delay {*}$media_edge -min 0 $egress_outputs

# clk_media: scan chain 15
set_input_delay {*}$media_edge -max 625 [get_ports {scan_in[15]}]
set_input_delay {*}$media_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$media_edge -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$media_edge -min 0 [get_ports {scan_out[15]}]

# Either reset clears both synchronizers asynchronously, so it has no fixed
# relation to any edge and no input delay. Its path is bounded to one core
# period and has no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_media_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_media_n}]

# Gray pointers cross to the other clock through two-flop synchronizers and
# change one bit a step, so each bit is bounded to one core period, with no
# hold. The top bit comes from the binary counter, which synthesis merges.
set gray_first_stages [get_pins {u_fifo.gen_sync*.u_write_sync.meta*/D u_fifo.gen_sync*.u_read_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -to $gray_first_stages
set_false_path -hold -to $gray_first_stages

# A FIFO word is written before its write pointer starts to cross, and is read
# on the media side only after the pointer has passed the synchronizer, so its
# path is bounded like the pointers', with no hold.
set fifo_words [get_cells u_fifo.gen_entry*.storage*]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_media]
set_false_path -hold -from $fifo_words -to [get_clocks clk_media]

# The media reset's release reaches the core through a two-flop synchronizer,
# so it is bounded to one core period and has no hold.
set media_ready_first_stage [get_pins u_media_ready_sync.meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $media_ready_first_stage
set_false_path -hold -to $media_ready_first_stage
