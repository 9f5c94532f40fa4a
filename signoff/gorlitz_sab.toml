include = "signoff/gorlitz_sab.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gorlitz_sab/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gorlitz_sab/base/6_final.odb"
gds = "build/flow/results/asap7/gorlitz_sab/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Clocks, resets and test inputs, which the port budgets above leave out,
# take the specification's driver and load like every other port.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In shift the tester holds the functional ports, so they are timed against
# scan_clk with the west edge's window, as the scan ports are.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Kit macros, with simulation models of their Liberty pins
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan ports stand in the RTL and are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low and reads no scan_in"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["mesh_rx_rsp_flit[28]", "mesh_rx_rsp_flit[29]", "mesh_rx_rsp_flit[30]", "mesh_rx_rsp_flit[31]", "mesh_rx_rsp_flit[32]", "mesh_rx_rsp_flit[33]", "mesh_rx_rsp_flit[34]", "mesh_rx_dat_flit[354]", "mesh_rx_dat_flit[355]", "mesh_rx_dat_flit[356]", "mesh_rx_dat_flit[357]", "mesh_rx_dat_flit[358]", "mesh_rx_dat_flit[359]", "mesh_rx_dat_flit[360]"]
reason = "TgtID of a received response (RSP bits 34:28, DAT bits 360:354) names the bridge and is not checked."

[[allow]]
what = "unread_input"
names = ["mesh_rx_rsp_flit[26]", "mesh_rx_rsp_flit[27]", "mesh_rx_dat_flit[352]", "mesh_rx_dat_flit[353]"]
reason = "SrcID[6:5] of a received response (RSP bits 27:26, DAT bits 353:352) is the responder's quadrant and is not checked. Only SrcID[4:0], the target index, is used."

[[allow]]
what = "unread_input"
names = ["mesh_rx_dat_flit[324]"]
reason = "DataID[0] of a received DAT beat (bit 324) is not checked. DataID[1] alone selects the half of the line."

# Resets
[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_clock_reset.u_core_por_sync.stage1", "u_clock_reset.u_link_por_sync.stage1", "u_clock_reset.u_ring_por_sync.stage1"]
modes = ["func"]
reason = "The power-on reset is asynchronous and enters each domain through its own two-flop sync_cell."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_rst_sync.stage1", "u_clock_reset.u_link_core_rst_sync.stage1"]
modes = ["func"]
reason = "The core domain reset is asynchronous and enters through a two-flop sync_cell on the core clock. A second two-flop sync_cell on the link clock lets the link side leave RUN before the core domain is in reset."

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_clock_reset.u_link_rst_sync.stage1"]
modes = ["func"]
reason = "The link domain reset is asynchronous and enters through a two-flop sync_cell on the link clock."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_rst_sync.stage1"]
modes = ["func"]
reason = "The ring domain reset is asynchronous and enters through a two-flop sync_cell on the ring clock."

# Handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.config_request", "u_core_config.acknowledge", "u_link_config.acknowledge", "u_register_ring.status_request_core", "u_register_ring.status_request_link", "u_core_status.acknowledge", "u_link_status.acknowledge"]
reason = "Request and acknowledge of the four-phase configuration and status transfers. Each is a single flop that feeds a two-flop sync_cell."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_interface.u_link_port.clear_request", "u_link_interface.u_link_rx.clear_acknowledge", "u_link_interface.u_link_rx.restart_request"]
reason = "Request, acknowledge and restart request of the link FIFO clear handshake. Each is a single flop that feeds a two-flop sync_cell."

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_link_interface.u_tx_fifo.write_gray", "u_link_interface.u_tx_fifo.read_gray", "u_link_interface.u_rx_fifo.write_gray", "u_link_interface.u_rx_fifo.read_gray", "u_link_interface.u_tx_fifo.write_pointer[6]", "u_link_interface.u_tx_fifo.read_binary[6]", "u_link_interface.u_rx_fifo.write_pointer[6]", "u_link_interface.u_rx_fifo.read_binary[6]"]
reason = "Gray-coded pointers of the two link FIFOs, one sync_cell per bit. The top Gray bit always equals the top binary bit, so synthesis merges the two registers and bit 6 leaves the binary pointer."

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_register_ring.config_hold"]
to = ["u_core_config.configuration", "u_link_config.configuration"]
reason = "The ring holds config_hold from its request until both acknowledges have fallen. Each copy loads it only in the cycle in which its synchronized request is first seen high."

[[crossing]]
scheme = "qualified"
from = ["u_core_status.snapshot", "u_link_status.snapshot"]
to = ["u_register_ring.core_shadow", "u_register_ring.link_shadow"]
reason = "A snapshot changes only when its acknowledge rises and then holds until the next request. The ring loads its shadow when the synchronized acknowledge is high, before it lowers the request."

[power]
workload = "test=workload"
