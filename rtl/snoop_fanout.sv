// Snoop fan-out

module snoop_fanout
  import gorlitz_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      core_por,
  input  logic                      link_reset_start,
  input  logic                      tx_run,
  input  logic [NODE_ID_BITS-1:0]   bridge_node_id,
  input  logic [1:0]                local_quadrant,

  // the flit kind was decoded by link_rx
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      vsnp_in_valid,
  output logic                      vsnp_in_ready,
  input  vsnp_flit_t                vsnp_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      snp_out_valid,
  input  logic                      snp_out_ready,
  output snp_flit_t                 snp_out,

  input  logic                      alloc_enable,
  output logic                      alloc_valid,
  output logic [ENTRY_BITS-1:0]     alloc_index,
  output logic [6:0]                alloc_expected,
  output logic [FAR_INDEX_BITS-1:0] alloc_far_index,
  output logic [NEAR_TAG_BITS-1:0]  alloc_near_tag,
  output logic                      alloc_epoch,
  output logic [COMBINER_ENTRIES-1:0] entry_in_use,

  input  logic                      entry_free_valid,
  input  logic [ENTRY_BITS-1:0]     entry_free_index,
  input  logic                      far_free_valid,
  input  logic [FAR_INDEX_BITS-1:0] far_free_index,

  output logic                      protocol_error
);

  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = COMBINER_ENTRIES / GROUPS;

  // far tracker row; the far tracker writes the entry's own index into far_index
  typedef struct packed {
    logic [FAR_INDEX_BITS-1:0] far_index;
    logic [13:0]               spare;
    logic [6:0]                expected;
    logic                      epoch;
    logic [TARGET_BITS-1:0]    rts_target;
    logic                      rts_valid;
    logic [TARGETS-1:0]        mask;
    logic [NEAR_TAG_BITS-1:0]  near_tag;
    logic [4:0]                opcode;
    logic                      ns;
    logic [LINE_ADDR_BITS-1:0] addr;
  } far_entry_t;

  logic                      flush;

  // arrival register
  logic                      arrival_valid;
  far_entry_t                arrival;
  logic                      arrival_empty_mask;
  logic                      arrival_push;
  logic                      arrival_leave;
  logic [5:0]                target_count;
  logic [TARGETS-1:0]        arriving_mask;

  // far tracker
  logic                      tracker_push_ready;
  logic                      tracker_claim_ready;
  logic                      tracker_reading;
  logic [FAR_INDEX_BITS-1:0] tracker_push_index;
  logic                      tracker_pending;
  logic                      tracker_read_valid;
  logic [FAR_INDEX_BITS-1:0] tracker_read_index;
  logic [127:0]              tracker_read_data;
  far_entry_t                waiting;

  // combiner entry free list
  logic [COMBINER_ENTRIES-1:0] in_use;
  logic [GROUPS-1:0]           group_free;
  logic [$clog2(GROUPS)-1:0]   free_group;
  logic [$clog2(GROUP_SIZE)-1:0] free_member;
  logic                        entry_available;
  logic                        alloc_allowed;

  // snoop in issue, kept through a core reset
  logic                      issue_valid;
  logic [TARGETS-1:0]        issue_mask;
  logic [LINE_ADDR_BITS-1:0] issue_addr;
  logic                      issue_ns;
  logic [4:0]                issue_opcode;
  logic                      issue_rts_valid;
  logic [TARGET_BITS-1:0]    issue_rts_target;
  logic [ENTRY_BITS-1:0]     issue_entry;
  logic [TARGET_BITS-1:0]    issue_target;
  logic                      issue_last;
  logic                      issue_free;
  logic                      snp_fire;
  logic                      load_direct;
  logic                      load_waiting;
  /* verilator lint_off UNUSEDSIGNAL */
  far_entry_t                load_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FAR_INDEX_BITS-1:0] load_far_index;

  assign flush = core_rst | link_reset_start;

  // count the targets of an arriving vector snoop
  assign arriving_mask = vsnp_in.mask;

  always_comb begin
    target_count = '0;
    for (int i = 0; i < TARGETS; i++) begin
      target_count = target_count + 6'(arriving_mask[i]);
    end
  end

  // take a vector snoop into the arrival register
  assign vsnp_in_ready = ~flush & (~arrival_valid | arrival_leave);

  // An arrival issued in a read cycle leaves the register empty for one cycle, so that
  // vsnp_in_ready does not wait for the fan-out's decision.
  always_ff @(posedge core_clk) begin
    if (flush) begin
      arrival_valid <= 1'b0;
    end else if (vsnp_in_ready) begin
      arrival_valid <= vsnp_in_valid;
    end else if (load_direct) begin
      arrival_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (vsnp_in_valid && vsnp_in_ready) begin
      arrival.far_index  <= '0;
      arrival.spare      <= '0;
      arrival.expected   <= {target_count, 1'b0};
      arrival.epoch      <= vsnp_in.epoch;
      arrival.rts_target <= vsnp_in.rts_target;
      arrival.rts_valid  <= vsnp_in.rts_valid;
      arrival.mask       <= vsnp_in.mask;
      arrival.near_tag   <= vsnp_in.near_tag;
      arrival.opcode     <= vsnp_in.opcode;
      arrival.ns         <= vsnp_in.ns;
      arrival.addr       <= vsnp_in.addr;
      arrival_empty_mask <= vsnp_in.mask == '0;
    end
  end

  // Issue the arrival at once when nothing waits, or when the far tracker reads a waiting
  // entry in this cycle, else leave it waiting in the far tracker. The read data follows
  // in the next cycle, so a backlog of single-target vector snoops still leaves one SNP
  // per cycle. A vector snoop with an empty mask is dropped, because no response would
  // complete it.
  assign arrival_push  = arrival_valid & ~arrival_empty_mask & ~flush;
  assign arrival_leave = (arrival_valid & arrival_empty_mask) | (arrival_push & tracker_push_ready);
  assign load_direct   = arrival_push & tracker_claim_ready & ~tracker_read_valid
                         & (~tracker_pending | tracker_reading) & issue_free & alloc_allowed;

  far_tracker u_far_tracker (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .link_reset_start (link_reset_start),
    .push_valid       (arrival_push),
    .push_ready       (tracker_push_ready),
    .claim_ready      (tracker_claim_ready),
    .push_issued      (load_direct),
    .push_data        (arrival),
    .push_index       (tracker_push_index),
    .pending          (tracker_pending),
    .reading          (tracker_reading),
    .read_valid       (tracker_read_valid),
    .read_take        (load_waiting),
    .read_index       (tracker_read_index),
    .read_data        (tracker_read_data),
    .free_valid       (far_free_valid),
    .free_index       (far_free_index)
  );

  // take the waiting entry that the far tracker has read ahead
  assign waiting      = far_entry_t'(tracker_read_data);
  assign load_waiting = tracker_read_valid & issue_free & alloc_allowed;

  // find the lowest free combiner entry
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = ~&in_use[GROUP_SIZE*g +: GROUP_SIZE];
    end
    free_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        free_group = ($clog2(GROUPS))'(g);
      end
    end
    free_member = '0;
    for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
      if (!in_use[GROUP_SIZE*free_group + m]) begin
        free_member = ($clog2(GROUP_SIZE))'(m);
      end
    end
  end

  assign entry_available = |group_free;
  assign alloc_allowed   = entry_available & alloc_enable & ~flush;

  // allocate the entry and write its allocation row
  assign load_entry     = load_direct ? arrival : waiting;
  assign load_far_index = load_direct ? tracker_push_index : tracker_read_index;

  assign alloc_valid     = load_direct | load_waiting;
  assign alloc_index     = {free_group, free_member};
  assign alloc_expected  = load_entry.expected;
  assign alloc_far_index = load_far_index;
  assign alloc_near_tag  = load_entry.near_tag;
  assign alloc_epoch     = load_entry.epoch;

  always_ff @(posedge core_clk) begin
    if (core_por) begin
      in_use <= '0;
    end else begin
      for (int i = 0; i < COMBINER_ENTRIES; i++) begin
        if (alloc_valid && alloc_index == ENTRY_BITS'(i)) begin
          in_use[i] <= 1'b1;
        end else if (entry_free_valid && entry_free_index == ENTRY_BITS'(i)) begin
          in_use[i] <= 1'b0;
        end
      end
    end
  end

  assign entry_in_use = in_use;

  // pick the lowest remaining target
  always_comb begin
    issue_target = '0;
    for (int i = TARGETS - 1; i >= 0; i--) begin
      if (issue_mask[i]) begin
        issue_target = TARGET_BITS'(i);
      end
    end
  end

  assign issue_last = (issue_mask & (issue_mask - 1'b1)) == '0;

  // build the per-cache snoop
  assign snp_out_valid      = issue_valid & tx_run & ~core_rst;
  assign snp_out.tgt_id     = {local_quadrant, issue_target};
  assign snp_out.src_id     = bridge_node_id;
  assign snp_out.txn_id     = {{(TXN_ID_BITS - ENTRY_BITS){1'b0}}, issue_entry};
  assign snp_out.opcode     = issue_opcode;
  assign snp_out.addr       = issue_addr;
  assign snp_out.ns         = issue_ns;
  assign snp_out.ret_to_src = issue_rts_valid & (issue_rts_target == issue_target);

  assign snp_fire   = snp_out_valid & snp_out_ready;
  assign issue_free = ~issue_valid | (snp_fire & issue_last);

  // The snoop in issue survives a core reset and is finished afterwards, because its
  // combiner entry already counts on the responses of every target in the mask.
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      issue_valid <= 1'b0;
    end else if (alloc_valid) begin
      issue_valid <= 1'b1;
    end else if (snp_fire && issue_last) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc_valid) begin
      issue_mask       <= load_entry.mask;
      issue_addr       <= load_entry.addr;
      issue_ns         <= load_entry.ns;
      issue_opcode     <= load_entry.opcode;
      issue_rts_valid  <= load_entry.rts_valid;
      issue_rts_target <= load_entry.rts_target;
      issue_entry      <= alloc_index;
    end else if (snp_fire) begin
      issue_mask[issue_target] <= 1'b0;
    end
  end

  // Count dropped vector snoops. Only power-on clears the event, because an arrival
  // dropped in the first cycle of a core reset must still be counted.
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= arrival_valid & arrival_empty_mask;
    end
  end

endmodule
