// Register ring node

module register_ring
  import gorlitz_pkg::*;
#(
  parameter int CORE_STATUS_BITS = 108,
  parameter int LINK_STATUS_BITS = 11
) (
  input  logic                        ring_clock,
  input  logic                        ring_por,
  input  logic                        ring_rst,

  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,

  output config_t                     config_hold,
  output logic                        config_request,
  input  logic                        config_acknowledge_core,
  input  logic                        config_acknowledge_link,

  output logic                        status_request_core,
  input  logic                        status_acknowledge_core,
  input  logic [CORE_STATUS_BITS-1:0] status_core,
  output logic                        status_request_link,
  input  logic                        status_acknowledge_link,
  input  logic [LINK_STATUS_BITS-1:0] status_link
);

  localparam logic [1:0] OP_DONE  = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  config_t                     ring_config;
  logic [7:0]                  ring_crc;
  logic [7:0]                  ring_crc_next;
  logic [2:0]                  byte_index;
  logic                        valid_before;
  logic                        first_byte;
  logic                        taking;
  logic [1:0]                  taken_op;
  logic [7:0]                  address;
  logic [1:0]                  in_op;
  logic [5:0]                  in_hop;
  logic                        take_now;
  logic                        write_now;
  logic [11:0]                 write_value;
  logic [31:0]                 read_value;
  logic [23:0]                 read_rest;
  logic [7:0]                  out_next;
  logic                        config_pending;
  logic                        config_ack_core_synced;
  logic                        config_ack_link_synced;
  logic                        status_ack_core_synced;
  logic                        status_ack_link_synced;
  logic [CORE_STATUS_BITS-1:0] core_shadow;
  logic [LINK_STATUS_BITS-1:0] link_shadow;

  // sample the valid of the previous cycle
  // This flop also runs through a ring reset and has no reset, so a packet
  // that starts in the first cycle after any reset is framed, and one cut by
  // the reset is passed through until ring_in_valid is low.
  always_ff @(posedge ring_clock) begin
    valid_before <= ring_in_valid;
  end

  // decode the byte in flight
  assign first_byte  = ring_in_valid && !valid_before;
  assign in_op       = ring_in_data[7:6];
  assign in_hop      = ring_in_data[5:0];
  assign take_now    = first_byte && in_hop == 6'd0 && (in_op == OP_READ || in_op == OP_WRITE);
  assign write_now   = !ring_rst && ring_in_valid && !first_byte && byte_index == 3'd5 && taking
                    && taken_op == OP_WRITE;

  // track the packet
  // byte_index holds the position of the next byte and stops at 6, which
  // marks bytes past the sixth and the rest of a packet cut by a ring reset.
  // Only the low 12 data bits are kept, because no register is wider.
  always_ff @(posedge ring_clock) begin
    if (ring_rst) begin
      byte_index <= 3'd6;
      taking     <= 1'b0;
    end else if (first_byte) begin
      byte_index <= 3'd1;
      taking     <= take_now;
      taken_op   <= in_op;
    end else if (ring_in_valid && byte_index != 3'd6) begin
      byte_index <= byte_index + 3'd1;
      if (byte_index == 3'd1) begin
        address <= ring_in_data;
      end
      if (byte_index == 3'd2) begin
        write_value[7:0] <= ring_in_data;
        read_rest        <= read_value[31:8];
      end
      if (byte_index == 3'd3) begin
        write_value[11:8] <= ring_in_data[3:0];
      end
    end
  end

  // build the outgoing byte
  always_comb begin
    out_next = ring_in_data;
    if (!ring_rst && first_byte) begin
      if (take_now) begin
        out_next = {OP_DONE, in_hop};
      end else if (in_hop != 6'd0) begin
        out_next = {in_op, in_hop - 6'd1};
      end
    end else if (!ring_rst && ring_in_valid && byte_index >= 3'd2 && byte_index <= 3'd5
                 && taking && taken_op == OP_READ) begin
      if (byte_index == 3'd2) begin
        out_next = read_value[7:0];
      end else begin
        out_next = read_rest[8*(byte_index-3'd3) +: 8];
      end
    end
  end

  // forward in every reset state
  // The output flops have no reset, so a power-on reset forwards bytes
  // exactly as a ring reset does.
  always_ff @(posedge ring_clock) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data  <= out_next;
  end

  // read the addressed register
  // Byte 2 is sent from the register and bytes 3 to 5 from a copy taken in
  // the same cycle, so a status snapshot that lands during the packet cannot
  // mix two values in one read.
  always_comb begin
    read_value = 32'h0;
    case (address)
      REG_ID:               read_value = BRIDGE_ID_VALUE;
      REG_CTRL:             read_value = {29'd0, ring_config.merge_enable, ring_config.link_enable,
                                          ring_config.bridge_enable};
      REG_MERGE_TIMEOUT:    read_value = {24'd0, ring_config.merge_timeout};
      REG_NODE_IDS:         read_value = {20'd0, ring_config.far_quadrant, ring_config.local_quadrant,
                                          1'b0, ring_config.bridge_node_id};
      REG_CRC_RING:         read_value = {24'd0, ring_crc};
      REG_CRC_CORE:         read_value = {24'd0, core_shadow[103:96]};
      REG_CRC_LINK:         read_value = {24'd0, link_shadow[7:0]};
      REG_RESET_STATUS:     read_value = {25'd0, core_shadow[107:106], link_shadow[9:8],
                                          core_shadow[105], link_shadow[10], core_shadow[104]};
      REG_PROTOCOL_ERRORS:  read_value = {16'd0, core_shadow[15:0]};
      REG_OLD_EPOCH_DROPS:  read_value = {16'd0, core_shadow[31:16]};
      REG_LATE_RESPONSES:   read_value = {16'd0, core_shadow[47:32]};
      REG_DATACHECK_ERRORS: read_value = {16'd0, core_shadow[63:48]};
      REG_PARITY_ERRORS:    read_value = {16'd0, core_shadow[79:64]};
      REG_LINK_RESETS:      read_value = {16'd0, core_shadow[95:80]};
      default:              read_value = 32'h0;
    endcase
  end

  // write the configuration registers, reset by power-on only
  always_ff @(posedge ring_clock) begin
    if (ring_por) begin
      ring_config <= CONFIG_RESET;
    end else if (write_now) begin
      case (address)
        REG_CTRL: begin
          ring_config.bridge_enable <= write_value[0];
          ring_config.link_enable   <= write_value[1];
          ring_config.merge_enable  <= write_value[2];
        end
        REG_MERGE_TIMEOUT: begin
          ring_config.merge_timeout <= write_value[7:0];
        end
        REG_NODE_IDS: begin
          ring_config.bridge_node_id <= write_value[6:0];
          ring_config.local_quadrant <= write_value[9:8];
          ring_config.far_quadrant   <= write_value[11:10];
        end
        default: begin
        end
      endcase
    end
  end

  config_crc u_crc (
    .configuration (ring_config),
    .crc           (ring_crc_next)
  );

  always_ff @(posedge ring_clock) begin
    ring_crc <= ring_crc_next;
  end

  // synchronize the acknowledges
  sync_cell u_config_core_sync (
    .clk (ring_clock),
    .d   (config_acknowledge_core),
    .q   (config_ack_core_synced)
  );

  sync_cell u_config_link_sync (
    .clk (ring_clock),
    .d   (config_acknowledge_link),
    .q   (config_ack_link_synced)
  );

  sync_cell u_status_core_sync (
    .clk (ring_clock),
    .d   (status_acknowledge_core),
    .q   (status_ack_core_synced)
  );

  sync_cell u_status_link_sync (
    .clk (ring_clock),
    .d   (status_acknowledge_link),
    .q   (status_ack_link_synced)
  );

  // send the configuration to the core and link copies
  // config_hold changes only while both handshakes are idle. A write that
  // lands during a transfer leaves config_pending set for the next one.
  always_ff @(posedge ring_clock) begin
    if (ring_por) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
      config_hold    <= CONFIG_RESET;
    end else begin
      if (!config_request && !config_ack_core_synced && !config_ack_link_synced && config_pending) begin
        config_request <= 1'b1;
        config_hold    <= ring_config;
        config_pending <= write_now;
      end else begin
        if (config_request && config_ack_core_synced && config_ack_link_synced) begin
          config_request <= 1'b0;
        end
        if (write_now) begin
          config_pending <= 1'b1;
        end
      end
    end
  end

  // refresh the status shadows continuously
  always_ff @(posedge ring_clock) begin
    if (ring_por) begin
      status_request_core <= 1'b0;
      core_shadow         <= '0;
    end else if (!status_request_core && !status_ack_core_synced) begin
      status_request_core <= 1'b1;
    end else if (status_request_core && status_ack_core_synced) begin
      status_request_core <= 1'b0;
      core_shadow         <= status_core;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (ring_por) begin
      status_request_link <= 1'b0;
      link_shadow         <= '0;
    end else if (!status_request_link && !status_ack_link_synced) begin
      status_request_link <= 1'b1;
    end else if (status_request_link && status_ack_link_synced) begin
      status_request_link <= 1'b0;
      link_shadow         <= status_link;
    end
  end

endmodule
