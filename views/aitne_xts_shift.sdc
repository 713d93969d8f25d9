###############################################################################
# Created by write_sdc
###############################################################################
current_design aitne_xts
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 10000.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 30.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_media -period 10000.0000 [get_ports {clk_media}]
set_clock_uncertainty -setup 38.0000 clk_media
set_clock_uncertainty -hold 8.0000 clk_media
set_propagated_clock [get_clocks {clk_media}]
set_input_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_ready}]
set_input_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[0]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[100]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[101]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[102]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[103]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[104]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[105]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[106]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[107]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[108]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[109]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[10]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[110]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[111]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[112]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[113]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[114]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[115]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[116]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[117]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[118]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[119]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[11]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[120]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[121]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[122]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[123]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[124]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[125]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[126]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[127]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[128]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[128]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[129]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[129]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[12]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[130]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[130]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[131]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[131]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[132]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[132]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[133]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[133]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[134]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[134]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[135]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[135]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[136]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[136]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[137]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[137]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[138]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[138]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[139]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[139]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[13]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[140]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[140]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[141]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[141]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[142]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[142]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[143]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[143]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[144]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[144]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[145]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[145]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[146]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[146]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[147]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[147]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[148]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[148]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[149]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[149]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[14]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[150]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[150]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[151]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[151]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[152]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[152]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[153]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[153]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[154]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[154]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[155]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[155]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[156]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[156]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[157]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[157]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[158]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[158]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[159]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[159]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[15]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[160]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[160]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[161]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[161]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[162]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[162]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[163]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[163]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[164]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[164]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[165]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[165]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[166]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[166]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[167]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[167]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[168]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[168]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[169]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[169]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[16]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[170]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[170]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[171]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[171]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[172]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[172]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[173]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[173]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[174]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[174]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[175]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[175]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[176]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[176]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[177]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[177]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[178]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[178]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[179]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[179]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[17]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[180]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[180]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[181]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[181]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[182]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[182]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[183]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[183]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[184]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[184]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[185]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[185]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[186]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[186]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[187]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[187]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[188]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[188]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[189]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[189]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[18]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[190]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[190]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[191]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[191]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[192]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[192]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[193]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[193]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[194]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[194]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[195]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[195]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[196]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[196]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[197]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[197]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[198]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[198]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[199]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[199]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[19]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[1]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[200]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[200]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[201]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[201]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[202]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[202]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[203]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[203]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[204]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[204]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[205]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[205]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[206]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[206]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[207]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[207]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[208]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[208]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[209]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[209]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[20]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[210]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[210]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[211]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[211]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[212]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[212]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[213]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[213]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[214]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[214]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[215]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[215]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[216]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[216]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[217]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[217]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[218]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[218]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[219]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[219]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[21]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[220]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[220]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[221]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[221]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[222]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[222]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[223]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[223]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[224]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[224]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[225]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[225]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[226]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[226]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[227]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[227]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[228]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[228]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[229]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[229]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[22]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[230]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[230]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[231]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[231]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[232]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[232]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[233]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[233]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[234]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[234]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[235]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[235]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[236]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[236]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[237]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[237]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[238]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[238]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[239]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[239]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[23]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[240]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[240]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[241]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[241]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[242]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[242]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[243]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[243]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[244]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[244]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[245]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[245]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[246]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[246]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[247]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[247]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[248]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[248]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[249]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[249]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[24]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[250]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[250]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[251]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[251]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[252]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[252]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[253]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[253]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[254]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[254]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[255]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[255]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[25]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[26]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[27]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[28]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[29]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[2]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[30]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[31]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[32]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[33]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[34]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[35]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[36]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[37]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[38]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[39]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[3]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[40]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[41]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[42]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[43]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[44]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[45]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[46]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[47]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[48]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[49]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[4]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[50]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[51]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[52]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[53]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[54]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[55]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[56]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[57]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[58]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[59]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[5]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[60]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[61]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[62]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[63]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[64]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[65]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[66]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[67]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[68]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[69]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[6]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[70]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[71]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[72]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[73]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[74]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[75]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[76]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[77]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[78]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[79]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[7]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[80]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[81]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[82]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[83]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[84]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[85]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[86]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[87]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[88]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[89]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[8]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[90]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[91]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[92]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[93]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[94]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[95]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[96]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[97]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[98]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[99]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[9]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_first}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_first}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_last}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_last}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_valid}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_ready}]
set_input_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[0]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[100]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[101]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[102]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[103]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[104]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[105]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[106]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[107]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[108]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[109]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[10]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[110]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[111]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[112]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[113]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[114]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[115]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[116]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[117]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[118]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[119]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[11]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[120]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[121]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[122]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[123]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[124]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[125]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[126]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[127]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[12]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[13]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[14]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[15]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[16]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[17]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[18]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[19]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[1]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[20]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[21]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[22]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[23]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[24]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[25]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[26]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[27]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[28]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[29]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[2]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[30]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[31]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[32]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[33]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[34]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[35]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[36]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[37]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[38]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[39]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[3]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[40]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[41]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[42]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[43]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[44]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[45]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[46]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[47]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[48]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[49]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[4]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[50]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[51]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[52]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[53]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[54]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[55]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[56]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[57]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[58]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[59]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[5]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[60]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[61]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[62]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[63]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[64]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[65]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[66]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[67]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[68]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[69]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[6]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[70]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[71]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[72]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[73]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[74]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[75]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[76]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[77]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[78]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[79]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[7]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[80]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[81]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[82]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[83]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[84]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[85]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[86]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[87]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[88]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[89]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[8]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[90]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[91]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[92]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[93]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[94]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[95]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[96]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[97]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[98]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[99]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[9]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_first}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_first}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_last}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_last}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_sector_first}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_sector_first}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_sector_last}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_sector_last}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[0]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[1]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[2]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[3]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[4]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[5]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_tag[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_valid}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {egress_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_ready}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {ingress_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_media}] -min -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_media}] -max -add_delay -reference_pin [get_pins {u_fifo.egress_data[110]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[0]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[10]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[11]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[12]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[13]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[14]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[15]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[16]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[17]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[18]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[19]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[1]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[20]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[21]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[22]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[23]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[24]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[25]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[26]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[27]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[28]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[29]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[2]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[30]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[31]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[32]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[33]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[34]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[35]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[36]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[37]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[38]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[39]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[3]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[40]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[41]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[42]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[43]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[44]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[45]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[46]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[47]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[4]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[5]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[6]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[7]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[8]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[9]}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_valid}]
set_output_delay 5000.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ring.round_tweak[459]$_DFF_P_/CLK}] [get_ports {status_valid}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_fifo.gen_entry[0].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[9]$_DFF_P_}]]\
    -to [get_clocks {clk_media}] 1000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_core_n}]\
           [get_ports {rst_media_n}]] 1000.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_fifo.gen_sync[0].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[0].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[1].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[1].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[2].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[2].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[3].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[3].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[4].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[4].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[5].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[5].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_media_ready_sync.meta$_DFF_P_/D}]] 1000.0000
set_false_path -hold\
    -from [list [get_cells {u_fifo.gen_entry[0].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[0].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[10].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[11].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[12].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[13].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[14].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[15].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[16].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[17].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[18].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[19].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[1].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[20].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[21].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[22].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[23].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[24].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[25].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[26].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[27].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[28].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[29].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[2].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[30].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[31].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[3].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[4].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[5].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[6].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[7].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[8].storage[9]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[0]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[100]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[101]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[102]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[103]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[104]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[105]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[106]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[107]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[108]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[109]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[10]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[110]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[111]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[112]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[113]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[114]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[115]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[116]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[117]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[118]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[119]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[11]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[120]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[121]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[122]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[123]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[124]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[125]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[126]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[127]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[128]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[129]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[12]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[130]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[131]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[132]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[133]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[134]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[135]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[136]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[137]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[13]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[14]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[15]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[16]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[17]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[18]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[19]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[1]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[20]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[21]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[22]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[23]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[24]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[25]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[26]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[27]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[28]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[29]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[2]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[30]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[31]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[32]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[33]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[34]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[35]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[36]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[37]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[38]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[39]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[3]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[40]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[41]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[42]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[43]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[44]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[45]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[46]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[47]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[48]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[49]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[4]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[50]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[51]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[52]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[53]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[54]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[55]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[56]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[57]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[58]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[59]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[5]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[60]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[61]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[62]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[63]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[64]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[65]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[66]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[67]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[68]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[69]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[6]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[70]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[71]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[72]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[73]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[74]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[75]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[76]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[77]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[78]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[79]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[7]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[80]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[81]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[82]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[83]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[84]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[85]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[86]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[87]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[88]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[89]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[8]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[90]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[91]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[92]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[93]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[94]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[95]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[96]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[97]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[98]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[99]$_DFF_P_}]\
           [get_cells {u_fifo.gen_entry[9].storage[9]$_DFF_P_}]]\
    -to [get_clocks {clk_media}]
set_false_path -hold\
    -from [list [get_ports {rst_core_n}]\
           [get_ports {rst_media_n}]]
set_false_path -hold\
    -to [list [get_pins {u_fifo.gen_sync[0].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[0].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[1].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[1].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[2].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[2].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[3].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[3].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[4].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[4].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[5].u_read_sync.meta$_DFF_P_/D}]\
           [get_pins {u_fifo.gen_sync[5].u_write_sync.meta$_DFF_P_/D}]\
           [get_pins {u_media_ready_sync.meta$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {egress_first}]
set_load -pin_load 5.0000 [get_ports {egress_last}]
set_load -pin_load 5.0000 [get_ports {egress_sector_first}]
set_load -pin_load 5.0000 [get_ports {egress_sector_last}]
set_load -pin_load 5.0000 [get_ports {egress_valid}]
set_load -pin_load 5.0000 [get_ports {ingress_ready}]
set_load -pin_load 5.0000 [get_ports {status_valid}]
set_load -pin_load 5.0000 [get_ports {egress_data[127]}]
set_load -pin_load 5.0000 [get_ports {egress_data[126]}]
set_load -pin_load 5.0000 [get_ports {egress_data[125]}]
set_load -pin_load 5.0000 [get_ports {egress_data[124]}]
set_load -pin_load 5.0000 [get_ports {egress_data[123]}]
set_load -pin_load 5.0000 [get_ports {egress_data[122]}]
set_load -pin_load 5.0000 [get_ports {egress_data[121]}]
set_load -pin_load 5.0000 [get_ports {egress_data[120]}]
set_load -pin_load 5.0000 [get_ports {egress_data[119]}]
set_load -pin_load 5.0000 [get_ports {egress_data[118]}]
set_load -pin_load 5.0000 [get_ports {egress_data[117]}]
set_load -pin_load 5.0000 [get_ports {egress_data[116]}]
set_load -pin_load 5.0000 [get_ports {egress_data[115]}]
set_load -pin_load 5.0000 [get_ports {egress_data[114]}]
set_load -pin_load 5.0000 [get_ports {egress_data[113]}]
set_load -pin_load 5.0000 [get_ports {egress_data[112]}]
set_load -pin_load 5.0000 [get_ports {egress_data[111]}]
set_load -pin_load 5.0000 [get_ports {egress_data[110]}]
set_load -pin_load 5.0000 [get_ports {egress_data[109]}]
set_load -pin_load 5.0000 [get_ports {egress_data[108]}]
set_load -pin_load 5.0000 [get_ports {egress_data[107]}]
set_load -pin_load 5.0000 [get_ports {egress_data[106]}]
set_load -pin_load 5.0000 [get_ports {egress_data[105]}]
set_load -pin_load 5.0000 [get_ports {egress_data[104]}]
set_load -pin_load 5.0000 [get_ports {egress_data[103]}]
set_load -pin_load 5.0000 [get_ports {egress_data[102]}]
set_load -pin_load 5.0000 [get_ports {egress_data[101]}]
set_load -pin_load 5.0000 [get_ports {egress_data[100]}]
set_load -pin_load 5.0000 [get_ports {egress_data[99]}]
set_load -pin_load 5.0000 [get_ports {egress_data[98]}]
set_load -pin_load 5.0000 [get_ports {egress_data[97]}]
set_load -pin_load 5.0000 [get_ports {egress_data[96]}]
set_load -pin_load 5.0000 [get_ports {egress_data[95]}]
set_load -pin_load 5.0000 [get_ports {egress_data[94]}]
set_load -pin_load 5.0000 [get_ports {egress_data[93]}]
set_load -pin_load 5.0000 [get_ports {egress_data[92]}]
set_load -pin_load 5.0000 [get_ports {egress_data[91]}]
set_load -pin_load 5.0000 [get_ports {egress_data[90]}]
set_load -pin_load 5.0000 [get_ports {egress_data[89]}]
set_load -pin_load 5.0000 [get_ports {egress_data[88]}]
set_load -pin_load 5.0000 [get_ports {egress_data[87]}]
set_load -pin_load 5.0000 [get_ports {egress_data[86]}]
set_load -pin_load 5.0000 [get_ports {egress_data[85]}]
set_load -pin_load 5.0000 [get_ports {egress_data[84]}]
set_load -pin_load 5.0000 [get_ports {egress_data[83]}]
set_load -pin_load 5.0000 [get_ports {egress_data[82]}]
set_load -pin_load 5.0000 [get_ports {egress_data[81]}]
set_load -pin_load 5.0000 [get_ports {egress_data[80]}]
set_load -pin_load 5.0000 [get_ports {egress_data[79]}]
set_load -pin_load 5.0000 [get_ports {egress_data[78]}]
set_load -pin_load 5.0000 [get_ports {egress_data[77]}]
set_load -pin_load 5.0000 [get_ports {egress_data[76]}]
set_load -pin_load 5.0000 [get_ports {egress_data[75]}]
set_load -pin_load 5.0000 [get_ports {egress_data[74]}]
set_load -pin_load 5.0000 [get_ports {egress_data[73]}]
set_load -pin_load 5.0000 [get_ports {egress_data[72]}]
set_load -pin_load 5.0000 [get_ports {egress_data[71]}]
set_load -pin_load 5.0000 [get_ports {egress_data[70]}]
set_load -pin_load 5.0000 [get_ports {egress_data[69]}]
set_load -pin_load 5.0000 [get_ports {egress_data[68]}]
set_load -pin_load 5.0000 [get_ports {egress_data[67]}]
set_load -pin_load 5.0000 [get_ports {egress_data[66]}]
set_load -pin_load 5.0000 [get_ports {egress_data[65]}]
set_load -pin_load 5.0000 [get_ports {egress_data[64]}]
set_load -pin_load 5.0000 [get_ports {egress_data[63]}]
set_load -pin_load 5.0000 [get_ports {egress_data[62]}]
set_load -pin_load 5.0000 [get_ports {egress_data[61]}]
set_load -pin_load 5.0000 [get_ports {egress_data[60]}]
set_load -pin_load 5.0000 [get_ports {egress_data[59]}]
set_load -pin_load 5.0000 [get_ports {egress_data[58]}]
set_load -pin_load 5.0000 [get_ports {egress_data[57]}]
set_load -pin_load 5.0000 [get_ports {egress_data[56]}]
set_load -pin_load 5.0000 [get_ports {egress_data[55]}]
set_load -pin_load 5.0000 [get_ports {egress_data[54]}]
set_load -pin_load 5.0000 [get_ports {egress_data[53]}]
set_load -pin_load 5.0000 [get_ports {egress_data[52]}]
set_load -pin_load 5.0000 [get_ports {egress_data[51]}]
set_load -pin_load 5.0000 [get_ports {egress_data[50]}]
set_load -pin_load 5.0000 [get_ports {egress_data[49]}]
set_load -pin_load 5.0000 [get_ports {egress_data[48]}]
set_load -pin_load 5.0000 [get_ports {egress_data[47]}]
set_load -pin_load 5.0000 [get_ports {egress_data[46]}]
set_load -pin_load 5.0000 [get_ports {egress_data[45]}]
set_load -pin_load 5.0000 [get_ports {egress_data[44]}]
set_load -pin_load 5.0000 [get_ports {egress_data[43]}]
set_load -pin_load 5.0000 [get_ports {egress_data[42]}]
set_load -pin_load 5.0000 [get_ports {egress_data[41]}]
set_load -pin_load 5.0000 [get_ports {egress_data[40]}]
set_load -pin_load 5.0000 [get_ports {egress_data[39]}]
set_load -pin_load 5.0000 [get_ports {egress_data[38]}]
set_load -pin_load 5.0000 [get_ports {egress_data[37]}]
set_load -pin_load 5.0000 [get_ports {egress_data[36]}]
set_load -pin_load 5.0000 [get_ports {egress_data[35]}]
set_load -pin_load 5.0000 [get_ports {egress_data[34]}]
set_load -pin_load 5.0000 [get_ports {egress_data[33]}]
set_load -pin_load 5.0000 [get_ports {egress_data[32]}]
set_load -pin_load 5.0000 [get_ports {egress_data[31]}]
set_load -pin_load 5.0000 [get_ports {egress_data[30]}]
set_load -pin_load 5.0000 [get_ports {egress_data[29]}]
set_load -pin_load 5.0000 [get_ports {egress_data[28]}]
set_load -pin_load 5.0000 [get_ports {egress_data[27]}]
set_load -pin_load 5.0000 [get_ports {egress_data[26]}]
set_load -pin_load 5.0000 [get_ports {egress_data[25]}]
set_load -pin_load 5.0000 [get_ports {egress_data[24]}]
set_load -pin_load 5.0000 [get_ports {egress_data[23]}]
set_load -pin_load 5.0000 [get_ports {egress_data[22]}]
set_load -pin_load 5.0000 [get_ports {egress_data[21]}]
set_load -pin_load 5.0000 [get_ports {egress_data[20]}]
set_load -pin_load 5.0000 [get_ports {egress_data[19]}]
set_load -pin_load 5.0000 [get_ports {egress_data[18]}]
set_load -pin_load 5.0000 [get_ports {egress_data[17]}]
set_load -pin_load 5.0000 [get_ports {egress_data[16]}]
set_load -pin_load 5.0000 [get_ports {egress_data[15]}]
set_load -pin_load 5.0000 [get_ports {egress_data[14]}]
set_load -pin_load 5.0000 [get_ports {egress_data[13]}]
set_load -pin_load 5.0000 [get_ports {egress_data[12]}]
set_load -pin_load 5.0000 [get_ports {egress_data[11]}]
set_load -pin_load 5.0000 [get_ports {egress_data[10]}]
set_load -pin_load 5.0000 [get_ports {egress_data[9]}]
set_load -pin_load 5.0000 [get_ports {egress_data[8]}]
set_load -pin_load 5.0000 [get_ports {egress_data[7]}]
set_load -pin_load 5.0000 [get_ports {egress_data[6]}]
set_load -pin_load 5.0000 [get_ports {egress_data[5]}]
set_load -pin_load 5.0000 [get_ports {egress_data[4]}]
set_load -pin_load 5.0000 [get_ports {egress_data[3]}]
set_load -pin_load 5.0000 [get_ports {egress_data[2]}]
set_load -pin_load 5.0000 [get_ports {egress_data[1]}]
set_load -pin_load 5.0000 [get_ports {egress_data[0]}]
set_load -pin_load 5.0000 [get_ports {egress_tag[5]}]
set_load -pin_load 5.0000 [get_ports {egress_tag[4]}]
set_load -pin_load 5.0000 [get_ports {egress_tag[3]}]
set_load -pin_load 5.0000 [get_ports {egress_tag[2]}]
set_load -pin_load 5.0000 [get_ports {egress_tag[1]}]
set_load -pin_load 5.0000 [get_ports {egress_tag[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[15]}]
set_load -pin_load 5.0000 [get_ports {scan_out[14]}]
set_load -pin_load 5.0000 [get_ports {scan_out[13]}]
set_load -pin_load 5.0000 [get_ports {scan_out[12]}]
set_load -pin_load 5.0000 [get_ports {scan_out[11]}]
set_load -pin_load 5.0000 [get_ports {scan_out[10]}]
set_load -pin_load 5.0000 [get_ports {scan_out[9]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {status_data[47]}]
set_load -pin_load 5.0000 [get_ports {status_data[46]}]
set_load -pin_load 5.0000 [get_ports {status_data[45]}]
set_load -pin_load 5.0000 [get_ports {status_data[44]}]
set_load -pin_load 5.0000 [get_ports {status_data[43]}]
set_load -pin_load 5.0000 [get_ports {status_data[42]}]
set_load -pin_load 5.0000 [get_ports {status_data[41]}]
set_load -pin_load 5.0000 [get_ports {status_data[40]}]
set_load -pin_load 5.0000 [get_ports {status_data[39]}]
set_load -pin_load 5.0000 [get_ports {status_data[38]}]
set_load -pin_load 5.0000 [get_ports {status_data[37]}]
set_load -pin_load 5.0000 [get_ports {status_data[36]}]
set_load -pin_load 5.0000 [get_ports {status_data[35]}]
set_load -pin_load 5.0000 [get_ports {status_data[34]}]
set_load -pin_load 5.0000 [get_ports {status_data[33]}]
set_load -pin_load 5.0000 [get_ports {status_data[32]}]
set_load -pin_load 5.0000 [get_ports {status_data[31]}]
set_load -pin_load 5.0000 [get_ports {status_data[30]}]
set_load -pin_load 5.0000 [get_ports {status_data[29]}]
set_load -pin_load 5.0000 [get_ports {status_data[28]}]
set_load -pin_load 5.0000 [get_ports {status_data[27]}]
set_load -pin_load 5.0000 [get_ports {status_data[26]}]
set_load -pin_load 5.0000 [get_ports {status_data[25]}]
set_load -pin_load 5.0000 [get_ports {status_data[24]}]
set_load -pin_load 5.0000 [get_ports {status_data[23]}]
set_load -pin_load 5.0000 [get_ports {status_data[22]}]
set_load -pin_load 5.0000 [get_ports {status_data[21]}]
set_load -pin_load 5.0000 [get_ports {status_data[20]}]
set_load -pin_load 5.0000 [get_ports {status_data[19]}]
set_load -pin_load 5.0000 [get_ports {status_data[18]}]
set_load -pin_load 5.0000 [get_ports {status_data[17]}]
set_load -pin_load 5.0000 [get_ports {status_data[16]}]
set_load -pin_load 5.0000 [get_ports {status_data[15]}]
set_load -pin_load 5.0000 [get_ports {status_data[14]}]
set_load -pin_load 5.0000 [get_ports {status_data[13]}]
set_load -pin_load 5.0000 [get_ports {status_data[12]}]
set_load -pin_load 5.0000 [get_ports {status_data[11]}]
set_load -pin_load 5.0000 [get_ports {status_data[10]}]
set_load -pin_load 5.0000 [get_ports {status_data[9]}]
set_load -pin_load 5.0000 [get_ports {status_data[8]}]
set_load -pin_load 5.0000 [get_ports {status_data[7]}]
set_load -pin_load 5.0000 [get_ports {status_data[6]}]
set_load -pin_load 5.0000 [get_ports {status_data[5]}]
set_load -pin_load 5.0000 [get_ports {status_data[4]}]
set_load -pin_load 5.0000 [get_ports {status_data[3]}]
set_load -pin_load 5.0000 [get_ports {status_data[2]}]
set_load -pin_load 5.0000 [get_ports {status_data[1]}]
set_load -pin_load 5.0000 [get_ports {status_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_media}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {egress_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_first}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_media_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {status_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[255]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[254]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[253]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[252]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[251]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[250]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[249]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[248]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[247]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[246]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[245]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[244]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[243]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[242]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[241]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[240]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[239]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[238]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[237]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[236]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[235]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[234]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[233]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[232]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[231]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[230]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[229]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[228]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[227]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[226]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[225]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[224]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[223]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[222]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[221]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[220]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[219]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[218]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[217]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[216]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[215]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[214]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[213]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[212]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[211]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[210]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[209]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[208]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[207]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[206]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[205]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[204]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[203]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[202]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[201]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[200]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[199]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[198]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[197]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[196]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[195]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[194]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[193]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[192]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[191]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[190]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[189]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[188]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[187]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[186]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[185]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[184]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[183]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[182]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[181]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[180]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[179]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[178]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[177]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[176]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[175]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[174]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[173]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[172]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[171]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[170]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[169]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[168]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[167]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[166]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[165]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[164]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[163]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[162]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[161]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[160]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[159]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[158]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[157]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[156]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[155]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[154]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[153]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[152]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[151]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[150]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[149]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[148]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[147]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[146]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[145]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[144]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[143]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[142]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[141]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[140]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[139]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[138]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[137]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[136]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[135]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[134]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[133]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[132]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[131]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[130]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[129]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[128]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ingress_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
###############################################################################
# Design Rules
###############################################################################
