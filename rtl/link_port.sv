// Adapter flit port

module link_port
  import gorlitz_pkg::*;
(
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

  output logic                 clear_request,
  input  logic                 clear_acknowledge,
  input  logic                 restart_request,

  output logic                 tx_read_clear,
  output logic                 tx_read_enable,
  input  logic [FLIT_BITS-1:0] tx_read_data,
  input  logic                 tx_read_empty,
  input  logic                 tx_remote_zero,

  output logic                 rx_write_clear,
  output logic                 rx_write_enable,
  output logic [FLIT_BITS-1:0] rx_write_data,
  input  logic [6:0]           rx_write_pointer,
  input  logic [6:0]           rx_read_pointer,
  input  logic                 rx_remote_zero,

  output logic                 partner_active
);

  typedef enum logic [1:0] {
    CLEAR   = 2'd0,
    RELEASE = 2'd1,
    RUN     = 2'd2
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic [4:0]  clear_timer;
  logic [1:0]  release_count;
  logic        acknowledge_synced;
  logic        restart_synced;
  logic        restart;
  logic        rx_valid_pin;
  logic [FLIT_BITS-1:0] rx_flit_pin;
  logic        tx_credit_pin;
  logic        partner_seen;
  logic        partner_fell;
  logic        link_up;
  logic [6:0]  tx_credits;
  logic        tx_read;
  logic        tx_send_pending;
  logic [6:0]  rx_granted;
  logic [6:0]  rx_read_pointer_q;
  logic [6:0]  rx_outstanding;
  logic        rx_grant;

  // synchronize the core side of the clear handshake
  sync_cell u_acknowledge_sync (
    .clk (link_clock),
    .d   (clear_acknowledge),
    .q   (acknowledge_synced)
  );

  sync_cell u_restart_sync (
    .clk (link_clock),
    .d   (restart_request),
    .q   (restart_synced)
  );

  // register the input pins
  always_ff @(posedge link_clock) begin
    if (link_rst) begin
      rx_valid_pin   <= 1'b0;
      tx_credit_pin  <= 1'b0;
      partner_active <= 1'b0;
    end else begin
      rx_valid_pin   <= link_rx_valid;
      tx_credit_pin  <= link_tx_credit;
      partner_active <= link_rx_active;
    end
  end

  always_ff @(posedge link_clock) begin
    rx_flit_pin <= link_rx_flit;
  end

  // detect the partner dropping its active
  assign partner_fell = partner_seen && !partner_active;

  always_ff @(posedge link_clock) begin
    if (link_rst || state != RUN) begin
      partner_seen <= 1'b0;
    end else if (partner_active) begin
      partner_seen <= 1'b1;
    end
  end

  // sequence the link reset
  // CLEAR lasts at least 32 cycles, so the partner sees link_tx_active low
  // even through a slow adapter. RELEASE waits two cycles after the
  // acknowledge falls, because a core reset drops the acknowledge and raises
  // restart_request at one edge and their synchronizers may resolve a cycle
  // apart.
  // The core reset input, synchronized on the link clock, restarts the clear
  // as well, because restart_request rises only after the core domain is in
  // reset. The pin reaches this state machine within two link cycles, sooner
  // than the core domain enters reset at the third core edge, so RUN is never
  // entered during a core reset.
  assign restart = restart_synced || link_core_rst;

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (acknowledge_synced && !restart && tx_remote_zero && rx_remote_zero
            && clear_timer == 5'd31 && link_enable) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (restart) begin
          state_next = CLEAR;
        end else if (!acknowledge_synced && release_count == 2'd2) begin
          state_next = RUN;
        end
      end
      default: begin
        if (restart || partner_fell || !link_enable) begin
          state_next = CLEAR;
        end
      end
    endcase
  end

  always_ff @(posedge link_clock) begin
    if (link_rst) begin
      state          <= CLEAR;
      clear_timer    <= '0;
      release_count  <= '0;
      clear_request  <= 1'b1;
      link_tx_active <= 1'b0;
    end else begin
      state          <= state_next;
      clear_request  <= state_next == CLEAR;
      link_tx_active <= state_next == RUN;
      if (state_next != CLEAR) begin
        clear_timer <= '0;
      end else if (clear_timer != 5'd31) begin
        clear_timer <= clear_timer + 5'd1;
      end
      if (state_next != RELEASE || acknowledge_synced) begin
        release_count <= '0;
      end else if (release_count != 2'd2) begin
        release_count <= release_count + 2'd1;
      end
    end
  end

  // zero the link side pointers once the core side has stopped and cleared
  assign tx_read_clear  = state == CLEAR && acknowledge_synced;
  assign rx_write_clear = state == CLEAR && acknowledge_synced;
  assign link_up        = state == RUN && link_tx_active && partner_active;

  // count transmit credits
  assign tx_read        = link_up && tx_credits != '0 && !tx_read_empty;
  assign tx_read_enable = tx_read;

  always_ff @(posedge link_clock) begin
    if (link_rst || !link_up) begin
      tx_credits <= '0;
    end else begin
      tx_credits <= tx_credits + {6'd0, tx_credit_pin} - {6'd0, tx_read};
    end
  end

  // send the flit read in the previous cycle
  // The valid, like the receive credit below, is gated with the next state,
  // the same term that loads link_tx_active, so neither leaves in the cycle
  // in which the active falls. The flit dropped there is discarded with the
  // FIFO by the link reset.
  always_ff @(posedge link_clock) begin
    if (link_rst) begin
      tx_send_pending <= 1'b0;
      link_tx_valid   <= 1'b0;
    end else begin
      tx_send_pending <= tx_read;
      link_tx_valid   <= tx_send_pending && link_up && state_next == RUN;
    end
  end

  always_ff @(posedge link_clock) begin
    if (tx_send_pending) begin
      link_tx_flit <= tx_read_data;
    end
  end

  // write received flits
  assign rx_write_enable = rx_valid_pin && link_up;
  assign rx_write_data   = rx_flit_pin;

  // grant receive credits against free FIFO space
  // rx_granted runs ahead of the write pointer by the credits the adapter
  // holds, so granted minus read never exceeds the FIFO depth.
  always_ff @(posedge link_clock) begin
    rx_read_pointer_q <= rx_read_pointer;
  end

  assign rx_outstanding = rx_granted - rx_read_pointer_q;
  assign rx_grant       = link_up && state_next == RUN && rx_outstanding < 7'(FIFO_DEPTH);

  always_ff @(posedge link_clock) begin
    if (link_rst) begin
      rx_granted     <= '0;
      link_rx_credit <= 1'b0;
    end else begin
      rx_granted     <= link_up ? rx_granted + {6'd0, rx_grant} : rx_write_pointer;
      link_rx_credit <= rx_grant;
    end
  end

endmodule
