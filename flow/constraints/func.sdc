# Gorlitz-SAB functional mode

source flow/constraints/common.sdc

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# link clock
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test inputs
# The implementation flow sets scan_free and leaves the scan inputs open, so
# that repair also sees the shift paths (flow/constraints/flow.sdc).
if {![info exists scan_free]} {
  # test_mode is static in this mode: 0 selects the functional clock at every domain root
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is static in this mode: 0 selects the functional input of every register
  set_case_analysis 0 [get_ports scan_en]
  # scan_clk is held low in this mode
  set_case_analysis 0 [get_ports scan_clk]
  # scan_in is held low in this mode
  set_case_analysis 0 [get_ports scan_in*]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]
set ring [at_mean_arrival ring_clk]

# scan chain outputs, west
# scan_out carries chain data only in shift. In this mode scan_en holds it
# low through the gate ahead of each port, so no path reaches it, and it
# gets a nominal output delay.
if {![info exists scan_free]} {
  set_output_delay {*}$core 0 [get_ports scan_out*]
}

# mesh port, north
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core -min 30 $mesh_inputs
set_input_delay {*}$core -max 470 $mesh_inputs
set_output_delay {*}$core -min 0 $mesh_outputs
set_output_delay {*}$core -max 470 $mesh_outputs

# adapter port, south
set link_inputs [get_ports -filter "direction == input" {link_tx_* link_rx_*}]
set link_outputs [get_ports -filter "direction == output" {link_tx_* link_rx_*}]
set_input_delay {*}$link -min 350 $link_inputs
set_input_delay {*}$link -max 350 $link_inputs
set_output_delay {*}$link -min 0 $link_outputs
set_output_delay {*}$link -max 350 $link_outputs

# pass-through bus, west to east
set_input_delay {*}$core -min 650 [get_ports pass_in_data*]
set_input_delay {*}$core -max 650 [get_ports pass_in_data*]
set_output_delay {*}$core -min 0 [get_ports pass_out_data*]
set_output_delay {*}$core -max 650 [get_ports pass_out_data*]

# register ring, west
set_input_delay {*}$ring -min 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]

# crossings between the functional clocks
# The three clocks are asynchronous. Every crossing is a Gray-coded FIFO
# pointer, a two-flop synchronizer or data held by a four-phase handshake, so
# each path is bounded by the faster clock's period and has no hold check.

# core to link: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# core to link: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# link to core: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# link to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# ring to core: bounded by the core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core to ring: bounded by the core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring to link: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks link_clk]
# ring to link: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]
# link to ring: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
# link to ring: asynchronous, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]

# asynchronous reset inputs
# Each reset feeds only the first stage of its synchronizers. It arrives
# against the clock of its own domain (por_n against core_clk), is bounded
# by the period of the fastest domain that it resets and has no hold check.
set_input_delay -clock core_clk 0 [get_ports {por_n core_rst_n}]
set_input_delay -clock link_clk 0 [get_ports link_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# por_n resets every domain: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_ports por_n]
# por_n is asynchronous to every clock
set_false_path -hold -from [get_ports por_n]
# core_rst_n resets the core domain and restarts the link side: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# link_rst_n resets the link domain: bounded by the link period
set_max_delay 1000 -ignore_clock_latency -from [get_ports link_rst_n]
# link_rst_n is asynchronous to link_clk
set_false_path -hold -from [get_ports link_rst_n]
# ring_rst_n resets the ring domain: bounded by the ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]
