# Reset pins in functional mode, asynchronous into two-flop synchronizers
set core_period [get_property [get_clocks clk_core] period]
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ctrl 0.0 [get_ports rst_ctrl_n]

# Each reset pin arrives at any time and is resynchronized before use, so no clock edge relates to it. A bound
# of one core period, counted without clock latency, keeps its wire and the scan-mode bypass short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]

# The pin's release is retimed by the synchronizer, so it has no hold or removal requirement
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
