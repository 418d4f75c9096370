set core_clk_period $functional_core_period
set hclk_period 5000

# test pins
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] lpl_common.sdc]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set hclk_edge [at_mean_arrival hclk]

# video input, west edge
set_input_delay {*}$core_edge -min 0 [get_ports vi_*]
set_input_delay {*}$core_edge -max 300 [get_ports vi_*]

# video output, east edge
set_output_delay {*}$core_edge -min 0 [get_ports vo_*]
set_output_delay {*}$core_edge -max 335 [get_ports vo_*]

# ahb-lite slave
set ahb_budget 2500
set ahb_inputs [get_ports {hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready}]
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_input_delay {*}$hclk_edge -max $ahb_budget $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs
set_output_delay {*}$hclk_edge -max $ahb_budget $ahb_outputs

# scan ports, chain 15 in the fabric domain
set scan_budget 2500
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[14:0]}]
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_edge -max $scan_budget [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[14:0]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -max $scan_budget [get_ports {scan_out[15]}]

# With scan_en held at 0 no flop selects its scan input, so the chain starts are bounded to their
# budget plus one core_clk period instead of being timed to the next edge. Hold stays timed. The
# shift mode times these paths at the scan clock. The scan outputs need no bound here: scan_mode
# at 0 holds them at 0.
set scan_bound [expr {$scan_budget + $core_clk_period}]
set_max_delay -ignore_clock_latency $scan_bound -from [get_ports scan_in*]

# resets
# core_rst_n is asynchronous and reaches only the two synchronizers that release it, so its paths
# are bounded and not held against a clock. Its input delay of 0 only keeps the port timed.
set core_reset_syncs [get_cells {u_core_reset.stage* u_core_reset_seen.stage*}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports core_rst_n] -to $core_reset_syncs
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_syncs

# hresetn also asserts the core's view of the fabric reset at once. That crossing is bounded to one
# core_clk period past the port's hclk budget, as the bound counts from the hclk edge.
set fabric_reset_view [get_cells u_fabric_reset_seen.stage*]
set_max_delay -ignore_clock_latency [expr {$ahb_budget + $core_clk_period}] -from [get_ports hresetn] -to $fabric_reset_view
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_view
