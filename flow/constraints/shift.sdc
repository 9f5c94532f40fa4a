# Gorlitz-SAB scan shift mode

source flow/constraints/common.sdc

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test inputs
# test_mode is static in this mode: 1 selects scan_clk at every domain root and holds the synchronized resets inactive
set_case_analysis 1 [get_ports test_mode]
# scan_en is static in this mode: 1 selects the scan input of every register
set_case_analysis 1 [get_ports scan_en]
# core_clk is held low by the tester in this mode
set_case_analysis 0 [get_ports core_clk]
# link_clk is held low by the tester in this mode
set_case_analysis 0 [get_ports link_clk]
# ring_clk is held low by the tester in this mode
set_case_analysis 0 [get_ports ring_clk]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains, west
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_input_delay {*}$scan -max 5000 [get_ports scan_in*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]
set_output_delay {*}$scan -max 5000 [get_ports scan_out*]

# functional ports
# The tester holds them while it shifts. They take the west edge's window on
# scan_clk, so that every register input keeps a check in this mode.
set held_inputs [get_ports -filter "direction == input" {mesh_* link_tx_* link_rx_* pass_* ring_in_* ring_out_*}]
set held_outputs [get_ports -filter "direction == output" {mesh_* link_tx_* link_rx_* pass_* ring_in_* ring_out_*}]
set_input_delay {*}$scan -min 0 $held_inputs
set_input_delay {*}$scan -max 5000 $held_inputs
set_output_delay {*}$scan -min 0 $held_outputs
set_output_delay {*}$scan -max 5000 $held_outputs

# asynchronous reset inputs
# Each reset feeds only the first stage of its synchronizers, which scan_clk
# clocks in this mode. It keeps its functional bound and has no hold check.
set_input_delay {*}$scan 0 [get_ports {por_n core_rst_n link_rst_n ring_rst_n}]

# por_n resets every domain: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_ports por_n]
# por_n is asynchronous to scan_clk
set_false_path -hold -from [get_ports por_n]
# core_rst_n resets the core domain and restarts the link side: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to scan_clk
set_false_path -hold -from [get_ports core_rst_n]
# link_rst_n resets the link domain: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_ports link_rst_n]
# link_rst_n is asynchronous to scan_clk
set_false_path -hold -from [get_ports link_rst_n]
# ring_rst_n resets the ring domain: bounded by the ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous to scan_clk
set_false_path -hold -from [get_ports ring_rst_n]
