# Gorlitz-SAB pin sides

# Each interface takes the edge that faces its logic. Pins on the west and
# east edges use M4 and M6, pins on the north and south edges M5 and M7.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# mesh port and its clock along the north edge, over the north macros
set_io_pin_constraint -pin_names {mesh_* core_clk} -region top:*

# adapter port and its clock along the south edge, over the data buffer and the FIFOs
set_io_pin_constraint -pin_names {link_tx_* link_rx_* link_clk} -region bottom:*

# Spread the pass-through bus over the edge between the macro rows, west in
# and east out. In the 32 um band alone its 576 pins took every second track
# of M4 and M6, and global routing overflowed around the register zones.
set zone_bottom [expr {$core_bottom + 46.0}]
set zone_top [expr {$core_bottom + 94.0}]
set_io_pin_constraint -pin_names {pass_in_data*} -region left:$zone_bottom-$zone_top
set_io_pin_constraint -pin_names {pass_out_data*} -region right:$zone_bottom-$zone_top

# Ring and scan clocks, resets, test, scan and the register ring on the west
# edge, between the receive FIFO and the pass-through pins.
set west_bottom [expr {$core_bottom + 30.0}]
set west_top [expr {$core_bottom + 45.0}]
set_io_pin_constraint \
  -pin_names {ring_clk por_n core_rst_n link_rst_n ring_rst_n
    test_mode scan_en scan_in* scan_out* ring_in_* ring_out_*} \
  -region left:$west_bottom-$west_top

# Put scan_clk level with the core clock mux, which stands at the centre of
# the core registers (y = 86 um). From the test band at y = 46 um its wire to
# the mux took 32 ps at the slow corner in shift mode against 12 ps for
# core_clk, and core insertion was 370.9 ps in shift mode (run final-2).
set_io_pin_constraint -pin_names scan_clk -region left:[expr {$core_bottom + 82.0}]-[expr {$core_bottom + 86.0}]
