# A ring input delay line cut short
set_input_delay 0.000000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_ctrl.stage.read_address[6]$_DFFE_PP_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 1.800000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_ctrl.stage.read_address[6]$_DFFE_PP_/CLK}] [get_ports {ring_in_valid}]
set_output_delay 0.000000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_ctrl.stage.read_address[6]$_DFFE_PP_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 1.800000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_ctrl.stage.read_address[6]$_DFFE_PP_/CLK}] [get_ports {ring_out_valid}]
set_input_delay 1.800000 -clock [get_clocks {ring_clk}] -max [get_ports {ring_in_data
