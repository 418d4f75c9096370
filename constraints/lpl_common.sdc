# clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# transition limits
# A tenth of the grade's functional core_clk period on clock paths and a quarter on data paths,
# in both modes. The clock tree is built to the clock limit at the slow corner.
set clock_transition_limit [expr {$functional_core_period / 10.0}]
set data_transition_limit [expr {$functional_core_period / 4.0}]
set_max_transition -clock_path $clock_transition_limit [all_clocks]
set_max_transition -data_path $data_transition_limit [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only and carry 10% either way. Each level reads the views of
# its own zone and gain banks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# clock crossings
# The clocks are asynchronous. Each crossing is bounded to one core_clk period of data path alone,
# so that a held word has settled before its toggle is seen through the synchronizer, and hold is
# not timed across.

# request word and toggle, fabric to core
set request_word [get_cells {u_ahb.held_addr* u_ahb.held_write* u_ahb.req_wdata* u_ahb.req_toggle*}]
set_max_delay -ignore_clock_latency $core_clk_period -from $request_word -to [get_clocks core_clk]
set_false_path -hold -from $request_word -to [get_clocks core_clk]

# response word and toggle, core to fabric
set response_word [get_cells {u_regs.resp_word* u_regs.ack_toggle*}]
set_max_delay -ignore_clock_latency $core_clk_period -from $response_word -to [get_clocks hclk]
set_false_path -hold -from $response_word -to [get_clocks hclk]
