// Gorlitz-SAB snoop aggregation bridge

module gorlitz_sab
  import gorlitz_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  link_clk,
  input  logic                  ring_clk,
  input  logic                  scan_clk,

  input  logic                  por_n,
  input  logic                  core_rst_n,
  input  logic                  link_rst_n,
  input  logic                  ring_rst_n,

  input  logic                  test_mode,

  input  logic                  mesh_rx_linkactivereq,
  output logic                  mesh_rx_linkactiveack,
  output logic                  mesh_tx_linkactivereq,
  input  logic                  mesh_tx_linkactiveack,
  input  logic                  mesh_rx_snp_flitv,
  input  logic [SNP_FLIT_W-1:0] mesh_rx_snp_flit,
  output logic                  mesh_rx_snp_lcrdv,
  input  logic                  mesh_rx_rsp_flitv,
  input  logic [RSP_FLIT_W-1:0] mesh_rx_rsp_flit,
  output logic                  mesh_rx_rsp_lcrdv,
  input  logic                  mesh_rx_dat_flitv,
  input  logic [DAT_FLIT_W-1:0] mesh_rx_dat_flit,
  output logic                  mesh_rx_dat_lcrdv,
  output logic                  mesh_tx_snp_flitv,
  output logic [SNP_FLIT_W-1:0] mesh_tx_snp_flit,
  input  logic                  mesh_tx_snp_lcrdv,
  output logic                  mesh_tx_rsp_flitv,
  output logic [RSP_FLIT_W-1:0] mesh_tx_rsp_flit,
  input  logic                  mesh_tx_rsp_lcrdv,
  output logic                  mesh_tx_dat_flitv,
  output logic [DAT_FLIT_W-1:0] mesh_tx_dat_flit,
  input  logic                  mesh_tx_dat_lcrdv,

  output logic                  link_tx_valid,
  output logic [FLIT_BITS-1:0]  link_tx_flit,
  input  logic                  link_tx_credit,
  output logic                  link_tx_active,
  input  logic                  link_rx_valid,
  input  logic [FLIT_BITS-1:0]  link_rx_flit,
  output logic                  link_rx_credit,
  input  logic                  link_rx_active,

  input  logic [PASS_BITS-1:0]  pass_in_data,
  output logic [PASS_BITS-1:0]  pass_out_data,

  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  // Scan chains are stitched after placement, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  localparam int CORE_STATUS_BITS = 108;
  localparam int LINK_STATUS_BITS = 11;

  // clocks and resets
  logic core_clock;
  logic link_clock;
  logic ring_clock;
  logic core_por;
  logic core_rst;
  logic link_por;
  logic link_rst;
  logic link_core_rst;
  logic ring_por;
  logic ring_rst;

  // mesh streams
  logic       snp_in_valid;
  logic       snp_in_ready;
  snp_flit_t  snp_in;
  logic       rsp_in_valid;
  logic       rsp_in_ready;
  rsp_flit_t  rsp_in;
  logic       dat_in_valid;
  logic       dat_in_ready;
  dat_flit_t  dat_in;
  logic       snp_out_valid;
  logic       snp_out_ready;
  snp_flit_t  snp_out;
  logic       rsp_out_valid;
  logic       rsp_out_ready;
  rsp_flit_t  rsp_out;
  logic       dat_out_valid;
  logic       dat_out_ready;
  dat_flit_t  dat_out;
  logic       mesh_tx_run;
  logic       mesh_rx_run;

  // link streams and control
  logic       vsnp_out_valid;
  logic       vsnp_out_ready;
  flit_beat_t vsnp_out;
  logic       cresp_out_valid;
  logic       cresp_out_ready;
  flit_beat_t cresp_out;
  logic       vsnp_in_valid;
  logic       vsnp_in_ready;
  logic       cresp_in_valid;
  logic       cresp_in_ready;
  flit_beat_t rx_beat;
  logic       link_down;
  logic       link_reset_start;
  logic       partner_active;

  // near side
  logic                     near_epoch;
  logic                     near_tag_available;
  logic                     near_alloc_valid;
  logic                     near_alloc_ready;
  logic [NEAR_TAG_BITS-1:0] near_alloc_tag;
  logic [NODE_ID_BITS-1:0]  near_alloc_home;
  logic [TXN_ID_BITS-1:0]   near_alloc_txn_id;
  logic [TARGETS-1:0]       near_alloc_mask;
  logic [4:0]               near_alloc_opcode;
  logic                     near_sweep_active;
  logic                     near_lookup_valid;
  logic                     near_lookup_ready;
  logic [NEAR_TAG_BITS-1:0] near_lookup_tag;
  logic                     near_lookup_rvalid;
  logic                     near_lookup_open;
  logic [NODE_ID_BITS-1:0]  near_lookup_home;
  logic [TXN_ID_BITS-1:0]   near_lookup_txn_id;
  logic [TARGETS-1:0]       near_lookup_mask;
  logic                     near_free_valid;
  logic [NEAR_TAG_BITS-1:0] near_free_tag;
  logic                     near_open_found;
  logic [NEAR_TAG_BITS-1:0] near_open_tag;

  // far side
  logic                        far_alloc_enable;
  logic                        far_alloc_valid;
  logic [ENTRY_BITS-1:0]       far_alloc_index;
  logic [6:0]                  far_alloc_expected;
  logic [FAR_INDEX_BITS-1:0]   far_alloc_far_index;
  logic [NEAR_TAG_BITS-1:0]    far_alloc_near_tag;
  logic                        far_alloc_epoch;
  logic [COMBINER_ENTRIES-1:0] far_entry_in_use;
  logic                        far_entry_free_valid;
  logic [ENTRY_BITS-1:0]       far_entry_free_index;
  logic                        far_free_valid;
  logic [FAR_INDEX_BITS-1:0]   far_free_index;

  // events
  logic near_protocol_error;
  logic expander_protocol_error;
  logic expander_parity_error;
  logic old_epoch_drop;
  logic far_protocol_error;
  logic fanout_protocol_error;
  logic late_response;
  logic datacheck_error;
  logic parity_error;
  logic link_protocol_error;

  // configuration and status
  config_t                     config_hold;
  logic                        config_request;
  logic                        config_acknowledge_core;
  logic                        config_acknowledge_link;
  // Each domain reads only its own fields of its copy, and the CRC covers the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  config_t                     core_config;
  config_t                     link_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]                  core_crc;
  logic [7:0]                  link_crc;
  logic                        status_request_core;
  logic                        status_acknowledge_core;
  logic [CORE_STATUS_BITS-1:0] status_core;
  logic [CORE_STATUS_BITS-1:0] status_core_held;
  logic                        status_request_link;
  logic                        status_acknowledge_link;
  logic [LINK_STATUS_BITS-1:0] status_link;
  logic [LINK_STATUS_BITS-1:0] status_link_held;
  logic [5:0][2:0]             event_counts;
  logic [5:0][15:0]            counts;

  // tie off the scan outputs until stitching
  assign scan_out = '0;

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .por_n         (por_n),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_clock    (core_clock),
    .link_clock    (link_clock),
    .ring_clock    (ring_clock),
    .core_por      (core_por),
    .core_rst      (core_rst),
    .link_por      (link_por),
    .link_rst      (link_rst),
    .link_core_rst (link_core_rst),
    .ring_por      (ring_por),
    .ring_rst      (ring_rst)
  );

  pass_through u_pass_through (
    .core_clock    (core_clock),
    .pass_in_data  (pass_in_data),
    .pass_out_data (pass_out_data)
  );

  mesh_port u_mesh_port (
    .core_clock            (core_clock),
    .core_por              (core_por),
    .core_rst              (core_rst),
    .bridge_enable         (core_config.bridge_enable),
    .mesh_rx_linkactivereq (mesh_rx_linkactivereq),
    .mesh_rx_linkactiveack (mesh_rx_linkactiveack),
    .mesh_tx_linkactivereq (mesh_tx_linkactivereq),
    .mesh_tx_linkactiveack (mesh_tx_linkactiveack),
    .mesh_rx_snp_flitv     (mesh_rx_snp_flitv),
    .mesh_rx_snp_flit      (mesh_rx_snp_flit),
    .mesh_rx_snp_lcrdv     (mesh_rx_snp_lcrdv),
    .mesh_rx_rsp_flitv     (mesh_rx_rsp_flitv),
    .mesh_rx_rsp_flit      (mesh_rx_rsp_flit),
    .mesh_rx_rsp_lcrdv     (mesh_rx_rsp_lcrdv),
    .mesh_rx_dat_flitv     (mesh_rx_dat_flitv),
    .mesh_rx_dat_flit      (mesh_rx_dat_flit),
    .mesh_rx_dat_lcrdv     (mesh_rx_dat_lcrdv),
    .mesh_tx_snp_flitv     (mesh_tx_snp_flitv),
    .mesh_tx_snp_flit      (mesh_tx_snp_flit),
    .mesh_tx_snp_lcrdv     (mesh_tx_snp_lcrdv),
    .mesh_tx_rsp_flitv     (mesh_tx_rsp_flitv),
    .mesh_tx_rsp_flit      (mesh_tx_rsp_flit),
    .mesh_tx_rsp_lcrdv     (mesh_tx_rsp_lcrdv),
    .mesh_tx_dat_flitv     (mesh_tx_dat_flitv),
    .mesh_tx_dat_flit      (mesh_tx_dat_flit),
    .mesh_tx_dat_lcrdv     (mesh_tx_dat_lcrdv),
    .snp_in_valid          (snp_in_valid),
    .snp_in_ready          (snp_in_ready),
    .snp_in                (snp_in),
    .rsp_in_valid          (rsp_in_valid),
    .rsp_in_ready          (rsp_in_ready),
    .rsp_in                (rsp_in),
    .dat_in_valid          (dat_in_valid),
    .dat_in_ready          (dat_in_ready),
    .dat_in                (dat_in),
    .snp_out_valid         (snp_out_valid),
    .snp_out_ready         (snp_out_ready),
    .snp_out               (snp_out),
    .rsp_out_valid         (rsp_out_valid),
    .rsp_out_ready         (rsp_out_ready),
    .rsp_out               (rsp_out),
    .dat_out_valid         (dat_out_valid),
    .dat_out_ready         (dat_out_ready),
    .dat_out               (dat_out),
    .mesh_tx_run           (mesh_tx_run),
    .mesh_rx_run           (mesh_rx_run)
  );

  // near side
  snoop_merge u_snoop_merge (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .core_por         (core_por),
    .merge_enable     (core_config.merge_enable),
    .merge_timeout    (core_config.merge_timeout),
    .far_quadrant     (core_config.far_quadrant),
    .link_down        (link_down),
    .link_reset_start (link_reset_start),
    .epoch            (near_epoch),
    .snp_in_valid     (snp_in_valid),
    .snp_in_ready     (snp_in_ready),
    .snp_in           (snp_in),
    .tag_available    (near_tag_available),
    .alloc_valid      (near_alloc_valid),
    .alloc_ready      (near_alloc_ready),
    .alloc_tag        (near_alloc_tag),
    .alloc_home       (near_alloc_home),
    .alloc_txn_id     (near_alloc_txn_id),
    .alloc_mask       (near_alloc_mask),
    .alloc_opcode     (near_alloc_opcode),
    .vsnp_out_valid   (vsnp_out_valid),
    .vsnp_out_ready   (vsnp_out_ready),
    .vsnp_out         (vsnp_out),
    .protocol_error   (near_protocol_error)
  );

  near_tracker u_near_tracker (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .core_por         (core_por),
    .link_reset_start (link_reset_start),
    .epoch            (near_epoch),
    .tag_available    (near_tag_available),
    .alloc_valid      (near_alloc_valid),
    .alloc_ready      (near_alloc_ready),
    .alloc_tag        (near_alloc_tag),
    .alloc_home       (near_alloc_home),
    .alloc_txn_id     (near_alloc_txn_id),
    .alloc_mask       (near_alloc_mask),
    .alloc_opcode     (near_alloc_opcode),
    .alloc_hold       (near_sweep_active),
    .lookup_valid     (near_lookup_valid),
    .lookup_ready     (near_lookup_ready),
    .lookup_tag       (near_lookup_tag),
    .lookup_rvalid    (near_lookup_rvalid),
    .lookup_open      (near_lookup_open),
    .lookup_home      (near_lookup_home),
    .lookup_txn_id    (near_lookup_txn_id),
    .lookup_mask      (near_lookup_mask),
    .free_valid       (near_free_valid),
    .free_tag         (near_free_tag),
    .open_found       (near_open_found),
    .open_tag         (near_open_tag)
  );

  response_expander u_response_expander (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .core_por         (core_por),
    .far_quadrant     (core_config.far_quadrant),
    .link_reset_start (link_reset_start),
    .epoch            (near_epoch),
    .tx_run           (mesh_tx_run),
    .cresp_in_valid   (cresp_in_valid),
    .cresp_in_ready   (cresp_in_ready),
    .cresp_in         (rx_beat),
    .lookup_valid     (near_lookup_valid),
    .lookup_ready     (near_lookup_ready),
    .lookup_tag       (near_lookup_tag),
    .lookup_rvalid    (near_lookup_rvalid),
    .lookup_open      (near_lookup_open),
    .lookup_home      (near_lookup_home),
    .lookup_txn_id    (near_lookup_txn_id),
    .lookup_mask      (near_lookup_mask),
    .open_found       (near_open_found),
    .open_tag         (near_open_tag),
    .free_valid       (near_free_valid),
    .free_tag         (near_free_tag),
    .sweep_active     (near_sweep_active),
    .rsp_out_valid    (rsp_out_valid),
    .rsp_out_ready    (rsp_out_ready),
    .rsp_out          (rsp_out),
    .dat_out_valid    (dat_out_valid),
    .dat_out_ready    (dat_out_ready),
    .dat_out          (dat_out),
    .old_epoch_drop   (old_epoch_drop),
    .protocol_error   (expander_protocol_error),
    .parity_error     (expander_parity_error)
  );

  // far side
  snoop_fanout u_snoop_fanout (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .core_por         (core_por),
    .link_reset_start (link_reset_start),
    .tx_run           (mesh_tx_run),
    .bridge_node_id   (core_config.bridge_node_id),
    .local_quadrant   (core_config.local_quadrant),
    .vsnp_in_valid    (vsnp_in_valid),
    .vsnp_in_ready    (vsnp_in_ready),
    .vsnp_in          (vsnp_flit_t'(rx_beat.flit)),
    .snp_out_valid    (snp_out_valid),
    .snp_out_ready    (snp_out_ready),
    .snp_out          (snp_out),
    .alloc_enable     (far_alloc_enable),
    .alloc_valid      (far_alloc_valid),
    .alloc_index      (far_alloc_index),
    .alloc_expected   (far_alloc_expected),
    .alloc_far_index  (far_alloc_far_index),
    .alloc_near_tag   (far_alloc_near_tag),
    .alloc_epoch      (far_alloc_epoch),
    .entry_in_use     (far_entry_in_use),
    .entry_free_valid (far_entry_free_valid),
    .entry_free_index (far_entry_free_index),
    .far_free_valid   (far_free_valid),
    .far_free_index   (far_free_index),
    .protocol_error   (fanout_protocol_error)
  );

  response_combiner u_response_combiner (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .core_por         (core_por),
    .link_reset_start (link_reset_start),
    .rsp_in_valid     (rsp_in_valid),
    .rsp_in_ready     (rsp_in_ready),
    .rsp_in           (rsp_in),
    .dat_in_valid     (dat_in_valid),
    .dat_in_ready     (dat_in_ready),
    .dat_in           (dat_in),
    .alloc_valid      (far_alloc_valid),
    .alloc_index      (far_alloc_index),
    .alloc_expected   (far_alloc_expected),
    .alloc_far_index  (far_alloc_far_index),
    .alloc_near_tag   (far_alloc_near_tag),
    .alloc_epoch      (far_alloc_epoch),
    .entry_in_use     (far_entry_in_use),
    .alloc_enable     (far_alloc_enable),
    .entry_free_valid (far_entry_free_valid),
    .entry_free_index (far_entry_free_index),
    .far_free_valid   (far_free_valid),
    .far_free_index   (far_free_index),
    .cresp_out_valid  (cresp_out_valid),
    .cresp_out_ready  (cresp_out_ready),
    .cresp_out        (cresp_out),
    .protocol_error   (far_protocol_error),
    .late_response    (late_response),
    .datacheck_error  (datacheck_error),
    .parity_error     (parity_error)
  );

  // link
  link_interface u_link_interface (
    .core_clock       (core_clock),
    .core_rst         (core_rst),
    .link_clock       (link_clock),
    .link_rst         (link_rst),
    .link_core_rst    (link_core_rst),
    .link_enable      (link_config.link_enable),
    .link_tx_valid    (link_tx_valid),
    .link_tx_flit     (link_tx_flit),
    .link_tx_credit   (link_tx_credit),
    .link_tx_active   (link_tx_active),
    .link_rx_valid    (link_rx_valid),
    .link_rx_flit     (link_rx_flit),
    .link_rx_credit   (link_rx_credit),
    .link_rx_active   (link_rx_active),
    .vsnp_out_valid   (vsnp_out_valid),
    .vsnp_out_ready   (vsnp_out_ready),
    .vsnp_out         (vsnp_out),
    .cresp_out_valid  (cresp_out_valid),
    .cresp_out_ready  (cresp_out_ready),
    .cresp_out        (cresp_out),
    .near_epoch       (near_epoch),
    .vsnp_in_valid    (vsnp_in_valid),
    .vsnp_in_ready    (vsnp_in_ready),
    .cresp_in_valid   (cresp_in_valid),
    .cresp_in_ready   (cresp_in_ready),
    .rx_beat          (rx_beat),
    .link_down        (link_down),
    .link_reset_start (link_reset_start),
    .protocol_error   (link_protocol_error),
    .partner_active   (partner_active)
  );

  // count events in the core domain
  assign event_counts[0] = {2'd0, near_protocol_error} + {2'd0, expander_protocol_error}
                         + {2'd0, far_protocol_error} + {2'd0, fanout_protocol_error}
                         + {2'd0, link_protocol_error};
  assign event_counts[1] = {2'd0, old_epoch_drop};
  assign event_counts[2] = {2'd0, late_response};
  assign event_counts[3] = {2'd0, datacheck_error};
  assign event_counts[4] = {2'd0, parity_error} + {2'd0, expander_parity_error};
  assign event_counts[5] = {2'd0, link_reset_start};

  status_counters u_status_counters (
    .core_clock (core_clock),
    .core_por   (core_por),
    .increments (event_counts),
    .counts     (counts)
  );

  // register ring and the domain copies
  register_ring #(
    .CORE_STATUS_BITS (CORE_STATUS_BITS),
    .LINK_STATUS_BITS (LINK_STATUS_BITS)
  ) u_register_ring (
    .ring_clock              (ring_clock),
    .ring_por                (ring_por),
    .ring_rst                (ring_rst),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .config_hold             (config_hold),
    .config_request          (config_request),
    .config_acknowledge_core (config_acknowledge_core),
    .config_acknowledge_link (config_acknowledge_link),
    .status_request_core     (status_request_core),
    .status_acknowledge_core (status_acknowledge_core),
    .status_core             (status_core_held),
    .status_request_link     (status_request_link),
    .status_acknowledge_link (status_acknowledge_link),
    .status_link             (status_link_held)
  );

  config_copy u_core_config (
    .clock         (core_clock),
    .por           (core_por),
    .request       (config_request),
    .config_hold   (config_hold),
    .acknowledge   (config_acknowledge_core),
    .configuration (core_config),
    .crc           (core_crc)
  );

  config_copy u_link_config (
    .clock         (link_clock),
    .por           (link_por),
    .request       (config_request),
    .config_hold   (config_hold),
    .acknowledge   (config_acknowledge_link),
    .configuration (link_config),
    .crc           (link_crc)
  );

  assign status_core = {mesh_rx_run, mesh_tx_run, link_down, core_rst, core_crc, counts};
  assign status_link = {link_rst, partner_active, link_tx_active, link_crc};

  status_snapshot #(
    .WIDTH (CORE_STATUS_BITS)
  ) u_core_status (
    .clock       (core_clock),
    .por         (core_por),
    .request     (status_request_core),
    .status      (status_core),
    .acknowledge (status_acknowledge_core),
    .snapshot    (status_core_held)
  );

  status_snapshot #(
    .WIDTH (LINK_STATUS_BITS)
  ) u_link_status (
    .clock       (link_clock),
    .por         (link_por),
    .request     (status_request_link),
    .status      (status_link),
    .acknowledge (status_acknowledge_link),
    .snapshot    (status_link_held)
  );

endmodule
