// Response expander

module response_expander
  import gorlitz_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     core_por,

  input  logic [1:0]               far_quadrant,
  input  logic                     link_reset_start,
  input  logic                     epoch,
  input  logic                     tx_run,

  input  logic                     cresp_in_valid,
  output logic                     cresp_in_ready,
  input  flit_beat_t               cresp_in,

  output logic                     lookup_valid,
  input  logic                     lookup_ready,
  output logic [NEAR_TAG_BITS-1:0] lookup_tag,
  input  logic                     lookup_rvalid,
  input  logic                     lookup_open,
  input  logic [NODE_ID_BITS-1:0]  lookup_home,
  input  logic [TXN_ID_BITS-1:0]   lookup_txn_id,
  input  logic [TARGETS-1:0]       lookup_mask,

  output logic                     free_valid,
  output logic [NEAR_TAG_BITS-1:0] free_tag,
  input  logic                     open_found,
  input  logic [NEAR_TAG_BITS-1:0] open_tag,
  output logic                     sweep_active,

  output logic                     rsp_out_valid,
  input  logic                     rsp_out_ready,
  output rsp_flit_t                rsp_out,

  output logic                     dat_out_valid,
  input  logic                     dat_out_ready,
  output dat_flit_t                dat_out,

  output logic                     old_epoch_drop,
  output logic                     protocol_error,
  output logic                     parity_error
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    SWEEP_LOOKUP,
    SWEEP_READ
  } engine_state_t;

  logic active;
  assign active = ~core_rst;

  engine_state_t state;

  // Combined response whose lookup has been made, waiting for the entry in issue
  logic                     front_valid;
  logic                     front_fetched;
  logic                     front_open;
  logic [NEAR_TAG_BITS-1:0] front_tag;
  logic                   front_has_data;
  logic                   front_partial;
  logic [1:0]             front_resp_err;
  logic                   front_owner_valid;
  logic [TARGET_BITS-1:0] front_owner;
  logic [2:0]             front_owner_resp;
  logic [4*TARGETS-1:0]   front_states;
  logic [1:0]             front_poison;

  // Header of the response being expanded
  logic                   head_has_data;
  logic                   head_partial;
  logic [1:0]             head_resp_err;
  logic                   head_owner_valid;
  logic [TARGET_BITS-1:0] head_owner;
  logic [2:0]             head_owner_resp;
  logic [4*TARGETS-1:0]   head_states;

  // Entry under issue, kept through a core reset
  logic                     issue_valid;
  logic                     issue_error;
  logic [NEAR_TAG_BITS-1:0] issue_tag;
  logic [NODE_ID_BITS-1:0]  issue_home;
  logic [TXN_ID_BITS-1:0]   issue_txn_id;
  logic [TARGETS-1:0]       issue_mask;

  // Line data
  logic [255:0] line_data  [2];
  logic [31:0]  line_check [2];
  logic [31:0]  line_be    [2];
  logic [1:0]   line_poison;
  logic         line_held;
  logic         data_half;

  // Sweep of open entries
  logic       sweep_pending;
  logic [1:0] sweep_wait;
  logic       sweep_ready;

  // Receive flits
  // The kind and reserved bits of a flit are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  cresp_flit_t head_in;
  data_tail_t  tail_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rx_in_message;
  logic        rx_discard;
  logic [1:0]  rx_beat;
  logic        head_take;
  logic        beat_take;
  logic        head_old;
  logic        head_lookup;
  logic        front_take;

  assign head_in  = cresp_flit_t'(cresp_in.flit);
  assign tail_in  = data_tail_t'(cresp_in.flit);
  assign head_old = head_in.epoch != epoch;

  // Take a header only together with its lookup, into an empty front stage. Data beats wait
  // while the entry in issue still sends the line.
  assign head_lookup    = ~front_valid & ~sweep_pending & ~(state == IDLE & issue_valid);
  assign cresp_in_ready = active & ~link_reset_start
                        & (rx_in_message ? (rx_discard | ~line_held) : (head_old | (head_lookup & lookup_ready)));
  assign head_take      = cresp_in_valid & cresp_in_ready & ~rx_in_message;
  assign beat_take      = cresp_in_valid & cresp_in_ready & rx_in_message;
  assign front_take     = head_take & ~head_old;

  always_ff @(posedge core_clk) begin
    if (core_rst || link_reset_start) begin
      rx_in_message <= 1'b0;
      rx_discard    <= 1'b0;
      rx_beat       <= '0;
    end else if (head_take) begin
      rx_in_message <= ~cresp_in.last;
      rx_discard    <= head_old;
      rx_beat       <= '0;
    end else if (beat_take) begin
      rx_in_message <= ~cresp_in.last;
      rx_beat       <= rx_beat + 2'd1;
    end
  end

  // Store data halves with their DataCheck
  logic data_store;

  assign data_store = beat_take & ~rx_discard;

  always_ff @(posedge core_clk) begin
    if (data_store && rx_beat == 2'd0) begin
      line_data[0]  <= cresp_in.flit;
      line_check[0] <= data_check_256(cresp_in.flit);
    end
    if (data_store && rx_beat == 2'd1) begin
      line_data[1]  <= cresp_in.flit;
      line_check[1] <= data_check_256(cresp_in.flit);
    end
  end

  // Check the line against the parity in the third flit and poison a half that differs
  logic [1:0] parity_wrong;

  assign parity_wrong[0] = line_check[0] != tail_in.parity[31:0];
  assign parity_wrong[1] = line_check[1] != tail_in.parity[63:32];

  always_ff @(posedge core_clk) begin
    if (data_store && rx_beat == 2'd2) begin
      line_poison <= front_poison | parity_wrong;
      line_be[0]  <= tail_in.be[31:0];
      line_be[1]  <= tail_in.be[63:32];
    end
  end

  // Keep the header fields of the front stage
  always_ff @(posedge core_clk) begin
    if (front_take) begin
      front_tag         <= head_in.near_tag;
      front_has_data    <= head_in.has_data;
      front_partial     <= head_in.partial;
      front_resp_err    <= head_in.resp_err;
      front_owner_valid <= head_in.owner_valid;
      front_owner       <= head_in.owner;
      front_owner_resp  <= head_in.owner_resp;
      front_states      <= head_in.states;
      front_poison      <= head_in.poison;
    end
  end

  // Pick the next target
  logic [TARGET_BITS-1:0] target;
  logic                   targets_left;
  logic                   owner_turn;

  always_comb begin
    target = '0;
    for (int t = TARGETS - 1; t >= 0; t--) begin
      if (issue_mask[t]) begin
        target = TARGET_BITS'(t);
      end
    end
  end

  assign targets_left = |issue_mask;
  assign owner_turn   = (~issue_error | data_half) & head_has_data & head_owner_valid & (target == head_owner);

  // Issue one response per cycle. The second beat of a data response is offered in any state,
  // also during a core reset, because the mesh port keeps the direction in RUN for it.
  logic rsp_take;
  logic dat_take;
  logic target_done;
  logic entry_done;

  assign rsp_out_valid = active & tx_run & (state == ISSUE) & targets_left & ~owner_turn;
  assign dat_out_valid = data_half | (active & tx_run & (state == ISSUE) & targets_left & owner_turn);
  assign rsp_take      = rsp_out_valid & rsp_out_ready;
  assign dat_take      = dat_out_valid & dat_out_ready;
  assign target_done   = rsp_take | (dat_take & data_half);
  assign entry_done    = ((state == ISSUE) | data_half)
                       & ((target_done & ~|(issue_mask & ~(TARGETS'(1) << target))) | ~targets_left);

  assign free_valid = entry_done;
  assign free_tag   = issue_tag;

  always_comb begin
    rsp_out          = '0;
    rsp_out.tgt_id   = issue_home;
    rsp_out.src_id   = {far_quadrant, target};
    rsp_out.txn_id   = issue_txn_id;
    rsp_out.opcode   = RSP_SNP_RESP;
    rsp_out.resp_err = issue_error ? RESP_ERR_NDERR : head_resp_err;
    rsp_out.resp     = (issue_error | head_partial) ? RESP_I : head_states[4 * target +: 3];
  end

  always_comb begin
    dat_out            = '0;
    dat_out.tgt_id     = issue_home;
    dat_out.src_id     = {far_quadrant, target};
    dat_out.txn_id     = issue_txn_id;
    dat_out.opcode     = head_partial ? DAT_SNP_RESP_PTL : DAT_SNP_RESP_DATA;
    dat_out.resp_err   = head_resp_err;
    dat_out.resp       = head_owner_resp;
    dat_out.data_id    = {data_half, 1'b0};
    dat_out.be         = head_partial ? line_be[data_half] : '1;
    dat_out.data       = line_data[data_half];
    dat_out.data_check = line_check[data_half];
    dat_out.poison     = {4{line_poison[data_half]}};
  end

  // Keep the beat count through a core reset. The line and header registers have no
  // reset, so a data response cut between its beats sends its second beat during the
  // reset, and the mesh port lowers its request after it.
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      data_half <= 1'b0;
    end else if (dat_take) begin
      data_half <= ~data_half;
    end
  end

  // Look up the near tag of a new header straight from the receive register, and the open
  // tag of the sweep from issue_tag
  assign lookup_valid = (state == SWEEP_LOOKUP)
                      | (active & ~link_reset_start & cresp_in_valid & ~rx_in_message & ~head_old & head_lookup);
  assign lookup_tag   = (state == SWEEP_LOOKUP) ? issue_tag : head_in.near_tag;

  // Hand the front stage to the issue stage. The lookup data stays on the tracker macro's
  // outputs until then, because no other read is made while the front stage is full.
  logic front_ready;
  logic front_open_now;
  logic front_done;
  logic transfer;
  logic front_drop;
  logic issue_free;
  logic sweep_load;

  assign front_ready    = front_valid & (front_fetched | lookup_rvalid);
  assign front_open_now = (front_fetched ? front_open : lookup_open) & ~(free_valid & (free_tag == front_tag));
  assign front_done     = ~rx_in_message | rx_discard;
  assign issue_free     = ((state == IDLE) & ~issue_valid) | ((state == ISSUE) & entry_done);
  assign transfer       = active & ~link_reset_start & front_ready & front_done & front_open_now & issue_free;
  assign front_drop     = active & ~link_reset_start & front_ready & front_done & ~front_open_now;
  assign sweep_load     = active & ~link_reset_start & (state == SWEEP_READ) & lookup_rvalid & lookup_open;

  always_ff @(posedge core_clk) begin
    if (core_rst || link_reset_start) begin
      front_valid <= 1'b0;
    end else if (front_take) begin
      front_valid <= 1'b1;
    end else if (transfer || front_drop) begin
      front_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (front_take) begin
      front_fetched <= 1'b0;
    end else if (front_valid && lookup_rvalid) begin
      front_fetched <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    front_open <= front_open_now;
  end

  // Step the engine. A link reset abandons a response whose entry has not started to
  // issue; the sweep answers that entry. A response already issuing is finished first.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sweep_pending && issue_valid) begin
            state <= ISSUE;
          end else if (sweep_ready && open_found) begin
            state <= SWEEP_LOOKUP;
          end else if (transfer) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (entry_done && !transfer) begin
            state <= IDLE;
          end
        end
        SWEEP_LOOKUP: begin
          if (link_reset_start) begin
            state <= IDLE;
          end else if (lookup_ready) begin
            state <= SWEEP_READ;
          end
        end
        default: begin
          if (link_reset_start) begin
            state <= IDLE;
          end else if (sweep_load) begin
            state <= ISSUE;
          end else if (lookup_rvalid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Track the sweep. The open tag search lags the valid bits by two cycles, so the sweep
  // waits that long after the link reset and after each entry it frees.
  assign sweep_ready = (state == IDLE) & sweep_pending & ~issue_valid & (sweep_wait == 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweep_pending <= 1'b0;
    end else if (link_reset_start) begin
      sweep_pending <= 1'b1;
    end else if (sweep_ready && !open_found) begin
      sweep_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweep_wait <= '0;
    end else if (link_reset_start || entry_done || (state == SWEEP_READ && lookup_rvalid)) begin
      sweep_wait <= 2'd2;
    end else if (sweep_wait != 2'd0) begin
      sweep_wait <= sweep_wait - 2'd1;
    end
  end

  assign sweep_active = sweep_pending;

  // Load the entry
  always_ff @(posedge core_clk) begin
    if (transfer) begin
      issue_tag <= front_tag;
    end else if (sweep_ready) begin
      issue_tag <= open_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (transfer || sweep_load) begin
      issue_home   <= lookup_home;
      issue_txn_id <= lookup_txn_id;
    end
  end

  always_ff @(posedge core_clk) begin
    if (transfer) begin
      head_has_data    <= front_has_data;
      head_partial     <= front_partial;
      head_resp_err    <= front_resp_err;
      head_owner_valid <= front_owner_valid;
      head_owner       <= front_owner;
      head_owner_resp  <= front_owner_resp;
      head_states      <= front_states;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && sweep_pending && issue_valid) begin
      issue_error <= 1'b1;
    end else if (sweep_load) begin
      issue_error <= 1'b1;
    end else if (transfer) begin
      issue_error <= 1'b0;
    end
  end

  // Clear each target as its response is taken. The mask and the valid flag survive a
  // core reset, so the sweep answers only the targets not yet answered.
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      issue_valid <= 1'b0;
      issue_mask  <= '0;
      line_held   <= 1'b0;
    end else begin
      if (transfer || sweep_load) begin
        issue_mask <= lookup_mask;
      end else if (target_done) begin
        issue_mask[target] <= 1'b0;
      end
      if (transfer || sweep_load) begin
        issue_valid <= 1'b1;
      end else if (entry_done) begin
        issue_valid <= 1'b0;
      end
      if (transfer) begin
        line_held <= front_has_data;
      end else if (entry_done || (dat_take && data_half)) begin
        line_held <= 1'b0;
      end
    end
  end

  // Report events
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      old_epoch_drop <= 1'b0;
      protocol_error <= 1'b0;
      parity_error   <= 1'b0;
    end else begin
      old_epoch_drop <= head_take & head_old;
      protocol_error <= front_drop;
      parity_error   <= data_store & (rx_beat == 2'd2) & (|parity_wrong);
    end
  end

endmodule
