# icic port budgets and clock crossings

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# Carrier inputs, west edge
set carrier_in_data [get_ports {carrier_in*_data* carrier_in*_first carrier_in*_frame carrier_in*_valid}]
set_input_delay {*}$core_outside -max $budget(carrier_in) $carrier_in_data
set_input_delay {*}$core_outside -min 0.0 $carrier_in_data
set_output_delay {*}$core_outside -max $budget(carrier_in) [get_ports carrier_in*_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports carrier_in*_ready]

# Carrier outputs, east edge
set carrier_out_data [get_ports {carrier_out*_data* carrier_out*_first carrier_out*_frame carrier_out*_valid}]
set_output_delay {*}$core_outside -max $budget(carrier_out) $carrier_out_data
set_output_delay {*}$core_outside -min 0.0 $carrier_out_data
set_input_delay {*}$core_outside -max $budget(carrier_out) [get_ports carrier_out*_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports carrier_out*_ready]

# Crossing bus, north in and south out
set tdi_in [get_ports {tdi_in_data* tdi_in_valid}]
set tdi_out [get_ports {tdi_out_data* tdi_out_valid}]
set_input_delay {*}$core_outside -max $budget(tdi_in) $tdi_in
set_input_delay {*}$core_outside -min 0.0 $tdi_in
set_output_delay {*}$core_outside -max $budget(tdi_out) $tdi_out
set_output_delay {*}$core_outside -min 0.0 $tdi_out

# AHB-Lite, with hresetn timed as a synchronous input
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$hclk_outside -max $budget(ahb) $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $budget(ahb) $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Test ports; chain 7 belongs to hclk
set core_test_inputs [get_ports {test_mode scan_enable mbist_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $budget(core_test) $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $budget(core_test) $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$hclk_outside -max $budget(hclk_test) [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max $budget(hclk_test) [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous core reset
# core_rst_n is asserted asynchronously and released through the reset
# synchronizer, so its spread is bounded to one core period and hold is cut.
set_max_delay $core_period -from [get_ports core_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and hclk
# The two clocks are asynchronous and every crossing passes a synchronizer or
# a request/acknowledge handshake, so each data path is bounded to the shorter
# period without clock latency and hold is cut.
set crossing_bound [expr {min($core_period, $hclk_period)}]
set_max_delay $crossing_bound -from [get_clocks core_clk] -to [get_clocks hclk] -ignore_clock_latency
set_max_delay $crossing_bound -from [get_clocks hclk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
