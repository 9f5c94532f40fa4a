// Response combiner

module response_combiner
  import gorlitz_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      core_por,
  input  logic                      link_reset_start,

  // TgtID is always this bridge, and every RSP opcode counts as a snoop response
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      rsp_in_valid,
  output logic                      rsp_in_ready,
  input  rsp_flit_t                 rsp_in,
  input  logic                      dat_in_valid,
  output logic                      dat_in_ready,
  input  dat_flit_t                 dat_in,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      alloc_valid,
  input  logic [ENTRY_BITS-1:0]     alloc_index,
  input  logic [6:0]                alloc_expected,
  input  logic [FAR_INDEX_BITS-1:0] alloc_far_index,
  input  logic [NEAR_TAG_BITS-1:0]  alloc_near_tag,
  input  logic                      alloc_epoch,
  input  logic [COMBINER_ENTRIES-1:0] entry_in_use,
  output logic                      alloc_enable,

  output logic                      entry_free_valid,
  output logic [ENTRY_BITS-1:0]     entry_free_index,
  output logic                      far_free_valid,
  output logic [FAR_INDEX_BITS-1:0] far_free_index,

  output logic                      cresp_out_valid,
  input  logic                      cresp_out_ready,
  output flit_beat_t                cresp_out,

  output logic                      protocol_error,
  output logic                      late_response,
  output logic                      datacheck_error,
  output logic                      parity_error
);

  localparam int QUEUE_DEPTH = 3;

  // accumulator state row, written only by the merge stage
  typedef struct packed {
    logic [8:0]             spare;
    logic [31:0]            first_parity;
    logic [1:0]             resp_err;
    logic                   partial;
    logic [1:0]             poison;
    logic [1:0]             half_written;
    logic [2:0]             owner_resp;
    logic [TARGET_BITS-1:0] owner;
    logic                   owner_valid;
    logic [6:0]             count;
    logic [4*TARGETS-1:0]   states;
  } state_row_t;

  // accumulator allocation row, written only by the fan-out
  typedef struct packed {
    logic [39:0]               spare;
    logic                      epoch;
    logic [NEAR_TAG_BITS-1:0]  near_tag;
    logic [FAR_INDEX_BITS-1:0] far_index;
    logic [6:0]                expected;
  } alloc_row_t;

  // completed entry waiting for emission
  typedef struct packed {
    logic [ENTRY_BITS-1:0]     index;
    logic [FAR_INDEX_BITS-1:0] far_index;
    logic                      epoch;
    logic [NEAR_TAG_BITS-1:0]  near_tag;
    logic                      partial;
    logic [1:0]                poison;
    logic [1:0]                half_written;
    logic [1:0]                resp_err;
    logic                      owner_valid;
    logic [TARGET_BITS-1:0]    owner;
    logic [2:0]                owner_resp;
    logic [4*TARGETS-1:0]      states;
  } completion_t;

  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_CHECK,
    EMIT_DATA
  } emit_state_t;

  // persistent state
  logic [COMBINER_ENTRIES-1:0] draining;
  logic                        clearing;
  logic [ENTRY_BITS-1:0]       clear_index;
  completion_t                 queue [QUEUE_DEPTH];
  logic [31:0]                 queue_parity [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]      queue_silent;
  logic [1:0]                  queue_count;

  // read stage
  logic                  accept_enable;
  logic                  dat_allowed;
  logic                  read_soon;
  logic                  prefer_dat;
  logic                  take_rsp;
  logic                  take_dat;
  logic                  take;
  logic [TXN_ID_BITS-1:0] take_txn_id;
  logic [ENTRY_BITS-1:0] take_index;
  logic [TARGET_BITS-1:0] take_target;
  logic [31:0]           dat_check;
  logic                  dat_check_error;
  logic                  take_in_use;
  logic                  take_draining;

  // merge stage registers
  logic                   merge_valid;
  logic                   merge_is_data;
  logic [ENTRY_BITS-1:0]  merge_index;
  logic                   merge_bad_txn_id;
  logic                   merge_busy;
  logic                   merge_draining;
  logic                   merge_bypass;
  logic [TARGET_BITS-1:0] merge_target;
  logic [TARGETS-1:0]     merge_target_onehot;
  logic [2:0]             merge_resp;
  logic [1:0]             merge_resp_err;
  logic                   merge_half;
  logic                   merge_partial;
  logic                   merge_poison;
  logic                   merge_datacheck_error;
  logic [31:0]            merge_parity;
  logic [31:0]            merge_be;
  logic [255:0]           merge_data;

  // merge stage
  /* verilator lint_off UNUSEDSIGNAL */
  alloc_row_t             alloc_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]            alloc_read;
  logic [191:0]           state_read;
  state_row_t             bypass_row;
  state_row_t             row;
  state_row_t             row_new;
  state_row_t             state_write_row;
  logic                   state_write;
  logic [ENTRY_BITS-1:0]  state_write_index;
  logic                   row_write;
  logic                   complete;
  logic [6:0]             count_new;
  logic                   owner_match;
  logic                   take_owner;
  logic                   new_half;
  logic                   other_written;
  logic [1:0]             half_onehot;
  logic [4*TARGETS-1:0]   slot_keep;
  logic [4*TARGETS-1:0]   slot_value;
  logic [4*TARGETS-1:0]   region_keep;
  logic [4*TARGETS-1:0]   be_shifted;
  logic [TARGETS-1:0]     other_non_i;
  logic [4*TARGETS-1:0]   row_states;
  logic                   partial_conflict;
  logic                   first_partial_conflict;
  logic                   line_write;
  logic                   parity_line_write;
  logic [63:0]            parity_line;
  logic                   possible_write;
  completion_t            push_entry;
  logic                   push;
  logic                   flush;

  // emission
  emit_state_t            emit_state;
  logic [1:0]             beat;
  completion_t            head;
  completion_t            next_entry;
  logic [1:0]             head_written;
  logic                   head_valid;
  logic                   head_silent;
  logic                   next_wants_line;
  logic                   next_line_read;
  logic                   read_wanted;
  logic                   read_issue;
  logic [ENTRY_BITS-1:0]  read_index;
  logic                   pop;
  logic                   out_free;
  logic                   load_header;
  logic                   load_beat;
  logic [511:0]           line_data;
  logic [63:0]            line_parity;
  logic [63:0]            line_check;
  logic [63:0]            written_parity;
  logic [63:0]            kept_parity;
  logic [63:0]            tail_parity;
  logic [1:0]             check_poison;
  cresp_flit_t            header;
  data_tail_t             tail;
  logic                   out_valid;
  logic [FLIT_BITS-1:0]   out_flit;
  logic                   out_last;
  logic                   release_valid;
  logic [ENTRY_BITS-1:0]  release_index;
  logic                   release_far;
  logic [FAR_INDEX_BITS-1:0] release_far_index;

  assign flush = core_rst | link_reset_start;

  // Accept at most one response a cycle. A response is taken only when the completion
  // queue will still have a free slot for it after the response now in the merge stage,
  // so the merge stage never stalls. No DAT beat is taken while d1 waits and the next
  // entry needs its line, so that the line can be read in the d2 cycle.
  assign accept_enable = ~core_rst & ~clearing & ({1'b0, queue_count} + {2'b00, merge_valid} < 3'(QUEUE_DEPTH));
  assign read_soon     = (emit_state == EMIT_DATA) & (beat == 2'd1) & next_wants_line;
  assign dat_allowed   = accept_enable & ~(read_wanted & possible_write) & ~read_soon;
  assign rsp_in_ready  = accept_enable & ~(dat_in_valid & dat_allowed & prefer_dat);
  assign dat_in_ready  = dat_allowed & ~(rsp_in_valid & ~prefer_dat);
  assign take_rsp      = rsp_in_valid & rsp_in_ready;
  assign take_dat      = dat_in_valid & dat_in_ready;
  assign take          = take_rsp | take_dat;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      prefer_dat <= 1'b0;
    end else if (take_rsp) begin
      prefer_dat <= 1'b1;
    end else if (take_dat) begin
      prefer_dat <= 1'b0;
    end
  end

  // select the response and look up its entry
  assign take_txn_id   = take_dat ? dat_in.txn_id : rsp_in.txn_id;
  assign take_target   = take_dat ? dat_in.src_id[TARGET_BITS-1:0] : rsp_in.src_id[TARGET_BITS-1:0];
  assign take_index    = take_txn_id[ENTRY_BITS-1:0];
  assign take_in_use   = entry_in_use[take_index];
  assign take_draining = draining[take_index];

  // check DataCheck at the input
  assign dat_check       = data_check_256(dat_in.data);
  assign dat_check_error = dat_check != dat_in.data_check;

  // register the decoded response for the merge stage
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      merge_is_data       <= take_dat;
      merge_index         <= take_index;
      merge_bad_txn_id    <= take_txn_id[TXN_ID_BITS-1:ENTRY_BITS] != '0;
      merge_busy          <= take_in_use & ~take_draining & ~link_reset_start;
      merge_draining      <= take_draining | (take_in_use & link_reset_start);
      merge_bypass        <= row_write & (take_index == merge_index);
      merge_target        <= take_target;
      merge_target_onehot <= TARGETS'(1) << take_target;
      merge_resp          <= take_dat ? dat_in.resp : rsp_in.resp;
      merge_resp_err      <= take_dat ? dat_in.resp_err : rsp_in.resp_err;
      merge_half          <= take_dat & dat_in.data_id[1];
      merge_partial       <= take_dat & (dat_in.opcode == DAT_SNP_RESP_PTL);
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_dat) begin
      merge_poison          <= (|dat_in.poison) | dat_check_error;
      merge_datacheck_error <= dat_check_error;
      merge_parity          <= dat_check;
      merge_be              <= dat_in.be;
      merge_data            <= dat_in.data;
    end
  end

  // accumulator
  combiner_accumulator u_accumulator (
    .core_clk          (core_clk),
    .read_enable       (take),
    .read_index        (take_index),
    .alloc_row         (alloc_read),
    .state_row         (state_read),
    .alloc_write       (alloc_valid),
    .alloc_write_index (alloc_index),
    .alloc_write_row   ({40'd0, alloc_epoch, alloc_near_tag, alloc_far_index, alloc_expected}),
    .state_write       (state_write),
    .state_write_index (state_write_index),
    .state_write_row   (state_write_row)
  );

  // Build the per-target masks from the merge stage registers. They settle while the
  // accumulator read is still in flight, so only the row-dependent selects remain in the
  // merge loop.
  always_comb begin
    for (int i = 0; i < TARGETS; i++) begin
      slot_keep[4*i +: 4]  = {4{~merge_target_onehot[i]}};
      slot_value[4*i +: 4] = merge_target_onehot[i] ? {1'b1, merge_resp} : 4'b0000;
    end
    region_keep = merge_half ? ~{64'd0, 32'hFFFF_FFFF, 32'd0} : ~{96'd0, 32'hFFFF_FFFF};
    be_shifted  = merge_half ? {64'd0, merge_be, 32'd0} : {96'd0, merge_be};
    half_onehot = merge_half ? 2'b10 : 2'b01;
  end

  // select the bypass or the macro row
  assign alloc_row = alloc_row_t'(alloc_read);
  assign row       = merge_bypass ? bypass_row : state_row_t'(state_read);
  assign row_write = merge_valid & (merge_busy | merge_draining) & ~merge_bad_txn_id;

  // merge the response into the row
  always_comb begin
    row_new = row;

    count_new          = row.count + (merge_is_data ? 7'd1 : 7'd2);
    row_new.count      = count_new;
    complete           = row_write & (count_new >= alloc_row.expected);

    if (merge_partial) begin
      row_new.states = ((row.partial ? row.states : '0) & region_keep) | be_shifted;
    end else if (!row.partial) begin
      row_new.states = (row.states & slot_keep) | slot_value;
    end
    row_new.partial = row.partial | merge_partial;

    owner_match = row.owner_valid & (row.owner == merge_target);
    take_owner  = merge_is_data & (merge_partial | (~row.partial & (~row.owner_valid | (merge_resp[2] & ~row.owner_resp[2]))));
    row_new.owner_valid = row.owner_valid | take_owner;
    if (take_owner) begin
      row_new.owner = merge_target;
    end
    if (take_owner || owner_match) begin
      row_new.owner_resp = merge_resp;
    end

    new_half      = merge_is_data & ~(merge_half ? row.half_written[1] : row.half_written[0]);
    other_written = merge_half ? row.half_written[0] : row.half_written[1];
    if (merge_is_data) begin
      row_new.half_written = row.half_written | half_onehot;
    end
    if (new_half && merge_poison) begin
      row_new.poison = row.poison | half_onehot;
    end
    if (new_half && !other_written) begin
      row_new.first_parity = merge_parity;
    end
    parity_line = merge_half ? {merge_parity, row.first_parity} : {row.first_parity, merge_parity};

    if (merge_resp_err > row.resp_err) begin
      row_new.resp_err = merge_resp_err;
    end
  end

  // Accumulator port schedule. The read port serves only the read stage. The state write
  // port takes either the clear sweep or the merge stage, never both, because no response
  // is accepted while the rows are cleared. The allocation write port is the fan-out's.
  // A read and a write of one row at one edge are covered by the bypass register.
  assign state_write       = clearing | row_write;
  assign state_write_index = clearing ? clear_index : merge_index;
  assign state_write_row   = (clearing || complete) ? '0 : row_new;

  always_ff @(posedge core_clk) begin
    if (row_write) begin
      bypass_row <= complete ? '0 : row_new;
    end
  end

  // clear every row after power-on reset
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == ENTRY_BITS'(COMBINER_ENTRIES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign alloc_enable = ~clearing;

  // Data buffer port schedule. Each of the nine macros has one access a cycle: the merge
  // stage writes the first beat of a half (four data macros, and the parity macro with the
  // second half), or the emitter reads the whole line. The emitter reads only in a cycle
  // whose merge stage holds no data beat, and it blocks the next data beat when it has
  // waited, so both share one line index.
  assign possible_write    = merge_valid & merge_is_data;
  assign line_write        = row_write & merge_busy & new_half;
  assign parity_line_write = line_write & other_written;

  combiner_data_buffer u_data_buffer (
    .core_clk      (core_clk),
    .line_index    (possible_write ? merge_index : read_index),
    .half_access   ({2{read_issue}} | ({2{line_write}} & half_onehot)),
    .half_write    ({2{line_write}} & half_onehot),
    .parity_access (read_issue | parity_line_write),
    .parity_write  (parity_line_write),
    .write_data    (merge_data),
    .write_parity  (parity_line),
    .read_data     (line_data),
    .read_parity   (line_parity)
  );

  // queue the completed entry
  assign push = complete;

  always_comb begin
    push_entry.index        = merge_index;
    push_entry.far_index    = alloc_row.far_index;
    push_entry.epoch        = alloc_row.epoch;
    push_entry.near_tag     = alloc_row.near_tag;
    push_entry.partial      = row_new.partial;
    push_entry.poison       = row_new.poison;
    push_entry.half_written = row_new.half_written;
    push_entry.resp_err     = row_new.resp_err;
    push_entry.owner_valid  = row_new.owner_valid;
    push_entry.owner        = row_new.owner;
    push_entry.owner_resp   = row_new.owner_resp;
    push_entry.states       = row_new.states;
  end

  // Keep the queue through a core reset. The entries it holds have left the accumulator,
  // so they are released after the reset without a combined response.
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - {1'b0, pop} + {1'b0, push};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && 2'(i) == queue_count - {1'b0, pop}) begin
        queue[i]        <= push_entry;
        queue_silent[i] <= merge_draining | flush;
      end else begin
        if (pop && i < QUEUE_DEPTH - 1) begin
          queue[i]        <= queue[(i + 1) % QUEUE_DEPTH];
          queue_silent[i] <= queue_silent[(i + 1) % QUEUE_DEPTH] | flush;
        end else if (flush) begin
          queue_silent[i] <= 1'b1;
        end
      end
    end
  end

  // Keep the first half's parity beside the queue. It is loaded on every merge into the
  // slot that a push would fill, not on completion, so that the completion decision does
  // not also steer these flops. A slot above the queue count holds nothing.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (row_write && 2'(i) == queue_count - {1'b0, pop}) begin
        queue_parity[i] <= row_new.first_parity;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_parity[i] <= queue_parity[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // emission of the queue head
  assign head         = queue[0];
  assign next_entry   = queue[1];
  assign head_written = head.half_written;
  assign head_valid   = queue_count != '0;
  assign head_silent  = queue_silent[0];
  assign out_free     = ~out_valid | cresp_out_ready;

  // Read the next entry's line while d2 of the head waits. The tail is held in its own
  // register by then, so the read can leave the macros to the next entry.
  assign next_wants_line = (queue_count > 2'd1) & ~queue_silent[1] & next_entry.owner_valid;
  assign read_wanted     = ((emit_state == EMIT_IDLE) & head_valid & ~head_silent & head.owner_valid)
                         | ((emit_state == EMIT_DATA) & (beat == 2'd2) & ~next_line_read & next_wants_line);
  assign read_issue      = ~core_rst & read_wanted & ~possible_write;
  assign read_index      = (emit_state == EMIT_IDLE) ? head.index : next_entry.index;

  // Check byte parity of the line read. The parity macro is written only with the second
  // half, so a line with one half written takes that half's parity from the queue. A half
  // that no beat wrote is poisoned by the header and sent with the parity of its old
  // bytes, so that the receiver counts no parity error for it.
  always_comb begin
    written_parity = (head_written == 2'b11) ? line_parity : {2{queue_parity[0]}};
    for (int h = 0; h < 2; h++) begin
      line_check[32*h +: 32]  = data_check_256(line_data[256*h +: 256]);
      check_poison[h]         = head_written[h] & (line_check[32*h +: 32] != written_parity[32*h +: 32]);
      kept_parity[32*h +: 32] = head_written[h] ? written_parity[32*h +: 32] : line_check[32*h +: 32];
    end
  end

  // build the header and the tail
  always_comb begin
    header             = '0;
    header.kind        = LINK_CRESP;
    header.epoch       = head.epoch;
    header.near_tag    = head.near_tag;
    header.has_data    = head.owner_valid;
    header.partial     = head.partial;
    header.resp_err    = head.resp_err;
    header.owner_valid = head.owner_valid;
    header.owner       = head.owner;
    header.owner_resp  = head.owner_resp;
    header.states      = head.states;
    if (head.owner_valid) begin
      header.poison = head.poison | ~head.half_written;
      if (emit_state == EMIT_CHECK) begin
        header.poison = header.poison | check_poison;
      end
    end

    tail        = '0;
    tail.parity = tail_parity;
    tail.be     = head.partial ? head.states[63:0] : '1;
  end

  always_comb begin
    pop         = 1'b0;
    load_header = 1'b0;
    load_beat   = 1'b0;
    if (!core_rst) begin
      case (emit_state)
        EMIT_IDLE: begin
          if (head_valid && head_silent) begin
            pop = 1'b1;
          end else if (head_valid && !head.owner_valid && out_free) begin
            pop         = 1'b1;
            load_header = 1'b1;
          end
        end
        EMIT_CHECK: begin
          load_header = out_free;
        end
        default: begin
          load_beat = out_free;
          pop       = out_free & (beat == 2'd2);
        end
      endcase
    end
  end

  // Step the emission. After d2 the next entry goes straight to its header when its line
  // has been read meanwhile and no flush has silenced it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      emit_state     <= EMIT_IDLE;
      beat           <= '0;
      next_line_read <= 1'b0;
    end else begin
      case (emit_state)
        EMIT_IDLE: begin
          if (read_issue) begin
            emit_state <= EMIT_CHECK;
          end
        end
        EMIT_CHECK: begin
          if (load_header) begin
            emit_state <= EMIT_DATA;
            beat       <= '0;
          end
        end
        default: begin
          if (read_issue) begin
            next_line_read <= 1'b1;
          end
          if (load_beat) begin
            beat <= beat + 1'b1;
            if (beat == 2'd2) begin
              next_line_read <= 1'b0;
              if ((next_line_read || read_issue) && !queue_silent[1] && !flush) begin
                emit_state <= EMIT_CHECK;
              end else begin
                emit_state <= EMIT_IDLE;
              end
            end
          end
        end
      endcase
    end
  end

  // hold the tail once d1 has left, so the macros can read the next line
  always_ff @(posedge core_clk) begin
    if (load_beat && beat == 2'd1) begin
      tail_parity <= kept_parity;
    end
  end

  // output register, the only stage between the queue and link_tx
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else if (load_header || load_beat) begin
      out_valid <= 1'b1;
    end else if (cresp_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_header) begin
      out_flit <= header;
      out_last <= ~head.owner_valid;
    end else if (load_beat) begin
      case (beat)
        2'd0:    out_flit <= line_data[255:0];
        2'd1:    out_flit <= line_data[511:256];
        default: out_flit <= tail;
      endcase
      out_last <= beat == 2'd2;
    end
  end

  assign cresp_out_valid = out_valid;
  assign cresp_out.flit  = out_flit;
  assign cresp_out.last  = out_last;

  // release the entry when it leaves the queue
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      release_valid <= 1'b0;
      release_far   <= 1'b0;
    end else begin
      release_valid <= pop;
      release_far   <= pop & ~head_silent & ~flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      release_index     <= head.index;
      release_far_index <= head.far_index;
    end
  end

  assign entry_free_valid = release_valid;
  assign entry_free_index = release_index;
  assign far_free_valid   = release_far;
  assign far_free_index   = release_far_index;

  // Mark every allocated entry draining at a link reset. The release clears the bit in
  // the same cycle as the free list clears its own, so the two never disagree.
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      draining <= '0;
    end else begin
      for (int i = 0; i < COMBINER_ENTRIES; i++) begin
        if (release_valid && release_index == ENTRY_BITS'(i)) begin
          draining[i] <= 1'b0;
        end else if (flush && entry_in_use[i]) begin
          draining[i] <= 1'b1;
        end
      end
    end
  end

  // count events
  assign row_states = row.states;

  always_comb begin
    for (int i = 0; i < TARGETS; i++) begin
      other_non_i[i] = row_states[4*i + 3] & (row_states[4*i +: 3] != RESP_I) & ~merge_target_onehot[i];
    end
    partial_conflict       = row.partial & (merge_resp != RESP_I) & ~owner_match;
    first_partial_conflict = merge_partial & ~row.partial & (|other_non_i);
  end

  // Reset the event flags only at power-on. A response in the merge stage when a core
  // reset begins is still merged at that edge, and its events must be counted.
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      protocol_error  <= 1'b0;
      late_response   <= 1'b0;
      datacheck_error <= 1'b0;
      parity_error    <= 1'b0;
    end else begin
      protocol_error  <= merge_valid & (merge_bad_txn_id | (row_write & (partial_conflict | first_partial_conflict)));
      late_response   <= merge_valid & ~merge_bad_txn_id & ~merge_busy;
      datacheck_error <= possible_write & merge_datacheck_error;
      parity_error    <= load_header & (emit_state == EMIT_CHECK) & (|check_poison);
    end
  end

endmodule
