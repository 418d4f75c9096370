set core_clk_period 10000
set hclk_period 10000

# test pins
# scan_mode holds the reset bypass on; scan_en is timed as an input.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] lpl_common.sdc]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set hclk_edge [at_mean_arrival hclk]

# core domain ports
set port_budget 2500
set core_inputs [get_ports {core_rst_n vi_* scan_en scan_mode scan_in[14:0]}]
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set core_outputs [get_ports {vo_* scan_out[14:0]}]
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs

# fabric domain ports, chain 15
set fabric_inputs [get_ports {hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready scan_in[15]}]
set_input_delay {*}$hclk_edge -min 0 $fabric_inputs
set_input_delay {*}$hclk_edge -max $port_budget $fabric_inputs
set fabric_outputs [get_ports {hrdata* hreadyout hresp scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0 $fabric_outputs
set_output_delay {*}$hclk_edge -max $port_budget $fabric_outputs

# resets
# The tester holds both resets inactive in shift, and scan_mode routes them around the
# synchronizers, so the release of hresetn into the core's view of it is not held against
# core_clk here, as in the functional mode.
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_fabric_reset_seen.stage*]
