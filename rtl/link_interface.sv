// Link interface

module link_interface
  import gorlitz_pkg::*;
(
  input  logic                 core_clock,
  input  logic                 core_rst,
  input  logic                 link_clock,
  input  logic                 link_rst,
  input  logic                 link_core_rst,
  input  logic                 link_enable,

  output logic                 link_tx_valid,
  output logic [FLIT_BITS-1:0] link_tx_flit,
  input  logic                 link_tx_credit,
  output logic                 link_tx_active,
  input  logic                 link_rx_valid,
  input  logic [FLIT_BITS-1:0] link_rx_flit,
  output logic                 link_rx_credit,
  input  logic                 link_rx_active,

  input  logic                 vsnp_out_valid,
  output logic                 vsnp_out_ready,
  input  flit_beat_t           vsnp_out,
  input  logic                 cresp_out_valid,
  output logic                 cresp_out_ready,
  input  flit_beat_t           cresp_out,
  input  logic                 near_epoch,

  output logic                 vsnp_in_valid,
  input  logic                 vsnp_in_ready,
  output logic                 cresp_in_valid,
  input  logic                 cresp_in_ready,
  output flit_beat_t           rx_beat,

  output logic                 link_down,
  output logic                 link_reset_start,
  output logic                 protocol_error,
  output logic                 partner_active
);

  logic                 clear_request;
  logic                 clear_acknowledge;
  logic                 restart_request;
  logic                 core_fifo_clear;
  logic                 reset_flit_request;
  logic                 reset_flit_written;
  logic                 tx_write_enable;
  logic [FLIT_BITS-1:0] tx_write_data;
  logic                 tx_write_full;
  logic                 tx_core_remote_zero;
  logic                 tx_link_remote_zero;
  logic                 tx_read_clear;
  logic                 tx_read_enable;
  logic [FLIT_BITS-1:0] tx_read_data;
  logic                 tx_read_empty;
  logic                 rx_write_clear;
  logic                 rx_write_enable;
  logic [FLIT_BITS-1:0] rx_write_data;
  logic [6:0]           rx_write_pointer;
  logic [6:0]           rx_read_pointer;
  logic                 rx_link_remote_zero;
  logic                 rx_core_remote_zero;
  logic                 rx_read_enable;
  logic [FLIT_BITS-1:0] rx_read_data;
  logic                 rx_read_empty;

  // core side
  link_tx u_link_tx (
    .core_clock         (core_clock),
    .core_rst           (core_rst),
    .vsnp_out_valid     (vsnp_out_valid),
    .vsnp_out_ready     (vsnp_out_ready),
    .vsnp_out           (vsnp_out),
    .cresp_out_valid    (cresp_out_valid),
    .cresp_out_ready    (cresp_out_ready),
    .cresp_out          (cresp_out),
    .link_down          (link_down),
    .reset_flit_request (reset_flit_request),
    .reset_flit_written (reset_flit_written),
    .near_epoch         (near_epoch),
    .write_enable       (tx_write_enable),
    .write_data         (tx_write_data),
    .write_full         (tx_write_full)
  );

  link_rx u_link_rx (
    .core_clock         (core_clock),
    .core_rst           (core_rst),
    .clear_request      (clear_request),
    .clear_acknowledge  (clear_acknowledge),
    .restart_request    (restart_request),
    .fifo_clear         (core_fifo_clear),
    .tx_remote_zero     (tx_core_remote_zero),
    .rx_remote_zero     (rx_core_remote_zero),
    .reset_flit_request (reset_flit_request),
    .reset_flit_written (reset_flit_written),
    .read_enable        (rx_read_enable),
    .read_data          (rx_read_data),
    .read_empty         (rx_read_empty),
    .vsnp_in_valid      (vsnp_in_valid),
    .vsnp_in_ready      (vsnp_in_ready),
    .cresp_in_valid     (cresp_in_valid),
    .cresp_in_ready     (cresp_in_ready),
    .rx_beat            (rx_beat),
    .link_down          (link_down),
    .link_reset_start   (link_reset_start),
    .protocol_error     (protocol_error)
  );

  // transmit FIFO, core to link
  // Each direction leaves unconnected the FIFO outputs that only the other
  // direction needs (credit pointers, or full, which credits rule out).
  /* verilator lint_off PINCONNECTEMPTY */
  link_fifo u_tx_fifo (
    .write_clock        (core_clock),
    .write_clear        (core_fifo_clear),
    .write_enable       (tx_write_enable),
    .write_data         (tx_write_data),
    .write_full         (tx_write_full),
    .write_pointer      (),
    .write_read_pointer (),
    .write_remote_zero  (tx_core_remote_zero),
    .read_clock         (link_clock),
    .read_clear         (tx_read_clear),
    .read_enable        (tx_read_enable),
    .read_data          (tx_read_data),
    .read_empty         (tx_read_empty),
    .read_remote_zero   (tx_link_remote_zero)
  );

  // receive FIFO, link to core
  link_fifo u_rx_fifo (
    .write_clock        (link_clock),
    .write_clear        (rx_write_clear),
    .write_enable       (rx_write_enable),
    .write_data         (rx_write_data),
    .write_full         (),
    .write_pointer      (rx_write_pointer),
    .write_read_pointer (rx_read_pointer),
    .write_remote_zero  (rx_link_remote_zero),
    .read_clock         (core_clock),
    .read_clear         (core_fifo_clear),
    .read_enable        (rx_read_enable),
    .read_data          (rx_read_data),
    .read_empty         (rx_read_empty),
    .read_remote_zero   (rx_core_remote_zero)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // link side
  link_port u_link_port (
    .link_clock        (link_clock),
    .link_rst          (link_rst),
    .link_core_rst     (link_core_rst),
    .link_enable       (link_enable),
    .link_tx_valid     (link_tx_valid),
    .link_tx_flit      (link_tx_flit),
    .link_tx_credit    (link_tx_credit),
    .link_tx_active    (link_tx_active),
    .link_rx_valid     (link_rx_valid),
    .link_rx_flit      (link_rx_flit),
    .link_rx_credit    (link_rx_credit),
    .link_rx_active    (link_rx_active),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .restart_request   (restart_request),
    .tx_read_clear     (tx_read_clear),
    .tx_read_enable    (tx_read_enable),
    .tx_read_data      (tx_read_data),
    .tx_read_empty     (tx_read_empty),
    .tx_remote_zero    (tx_link_remote_zero),
    .rx_write_clear    (rx_write_clear),
    .rx_write_enable   (rx_write_enable),
    .rx_write_data     (rx_write_data),
    .rx_write_pointer  (rx_write_pointer),
    .rx_read_pointer   (rx_read_pointer),
    .rx_remote_zero    (rx_link_remote_zero),
    .partner_active    (partner_active)
  );

endmodule
