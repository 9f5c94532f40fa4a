// Clocks and resets

module clock_reset (
  input  logic core_clk,
  input  logic link_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic por_n,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic ring_rst_n,

  output logic core_clock,
  output logic link_clock,
  output logic ring_clock,
  output logic core_por,
  output logic core_rst,
  output logic link_por,
  output logic link_rst,
  output logic link_core_rst,
  output logic ring_por,
  output logic ring_rst
);

  logic core_por_n_synced;
  logic core_rst_n_synced;
  logic link_por_n_synced;
  logic link_rst_n_synced;
  logic link_core_rst_n_synced;
  logic ring_por_n_synced;
  logic ring_rst_n_synced;
  logic core_por_q;
  logic core_rst_q;
  logic link_por_q;
  logic link_rst_q;
  logic ring_por_q;
  logic ring_rst_q;

  // select scan_clk at every domain root in test mode
  clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_link_mux (
    .clk0    (link_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (link_clock)
  );

  clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // synchronize each reset input into the domains it resets
  sync_cell u_core_por_sync (
    .clk (core_clock),
    .d   (por_n),
    .q   (core_por_n_synced)
  );

  sync_cell u_core_rst_sync (
    .clk (core_clock),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  sync_cell u_link_por_sync (
    .clk (link_clock),
    .d   (por_n),
    .q   (link_por_n_synced)
  );

  sync_cell u_link_rst_sync (
    .clk (link_clock),
    .d   (link_rst_n),
    .q   (link_rst_n_synced)
  );

  // synchronize the core reset input for the link side as well
  // The link side must leave RUN before the core domain is in reset, and the
  // core domain's own signals reach it only after that.
  sync_cell u_link_core_rst_sync (
    .clk (link_clock),
    .d   (core_rst_n),
    .q   (link_core_rst_n_synced)
  );

  sync_cell u_ring_por_sync (
    .clk (ring_clock),
    .d   (por_n),
    .q   (ring_por_n_synced)
  );

  sync_cell u_ring_rst_sync (
    .clk (ring_clock),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  // register each domain reset once more before its fan-out tree
  // A power-on reset is also a reset of every domain.
  always_ff @(posedge core_clock) begin
    core_por_q <= !core_por_n_synced;
    core_rst_q <= !core_por_n_synced || !core_rst_n_synced;
  end

  always_ff @(posedge link_clock) begin
    link_por_q <= !link_por_n_synced;
    link_rst_q <= !link_por_n_synced || !link_rst_n_synced;
  end

  always_ff @(posedge ring_clock) begin
    ring_por_q <= !ring_por_n_synced;
    ring_rst_q <= !ring_por_n_synced || !ring_rst_n_synced;
  end

  // hold every reset inactive in test mode, so shifting disturbs nothing
  assign core_por = core_por_q && !test_mode;
  assign core_rst = core_rst_q && !test_mode;
  assign link_por = link_por_q && !test_mode;
  assign link_rst = link_rst_q && !test_mode;
  assign link_core_rst = !link_core_rst_n_synced && !test_mode;
  assign ring_por = ring_por_q && !test_mode;
  assign ring_rst = ring_rst_q && !test_mode;

endmodule
