source /opt/signoff/sdc.tcl

# clocks from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_media -period 10000 [get_ports clk_media]
set_clock_uncertainty -setup 38 [get_clocks clk_media]
set_clock_uncertainty -hold 8 [get_clocks clk_media]

# Scan test at the tester's rate: scan_en is free, so both shift (scan_en
# high) and capture (scan_en low) are timed, and the clock gates' test enable
# with them.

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

# clk_core: ingress, status, scan chains 0 to 14
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {ingress_valid ingress_data[*] ingress_first ingress_last status_ready scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {ingress_ready status_valid status_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# clk_media: egress, scan chain 15
set media_edge [at_mean_arrival clk_media]
set media_inputs [get_ports {egress_ready scan_in[15]}]
set media_outputs [get_ports {egress_valid egress_data[*] egress_tag[*] egress_first egress_last
  egress_sector_first egress_sector_last scan_out[15]}]
set_input_delay {*}$media_edge -max 5000 $media_inputs
set_input_delay {*}$media_edge -min 0 $media_inputs
set_output_delay {*}$media_edge -max 5000 $media_outputs
set_output_delay {*}$media_edge -min 0 $media_outputs

# Either reset clears both synchronizers asynchronously, so it has no fixed
# relation to any edge and no input delay. Its path is bounded to one core
# period and has no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_media_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_media_n}]

# The tester's two clocks are not related. Paths into the synchronizers
# keep the functional bound of one core period, with no hold.
set first_stages [get_pins {u_fifo.gen_sync*.u_write_sync.meta*/D u_fifo.gen_sync*.u_read_sync.meta*/D
  u_media_ready_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# A FIFO word is read on the media side only after its write pointer has
# passed the synchronizer, so it keeps the same bound, with no hold.
set fifo_words [get_cells u_fifo.gen_entry*.storage*]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_media]
set_false_path -hold -from $fifo_words -to [get_clocks clk_media]
