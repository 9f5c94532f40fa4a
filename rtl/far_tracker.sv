// Far tracker

module far_tracker
  import gorlitz_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      link_reset_start,

  input  logic                      push_valid,
  output logic                      push_ready,
  output logic                      claim_ready,
  input  logic                      push_issued,
  // the top bits carry the entry index, which the far tracker fills in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]              push_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [FAR_INDEX_BITS-1:0] push_index,

  output logic                      pending,
  output logic                      reading,
  output logic                      read_valid,
  input  logic                      read_take,
  output logic [FAR_INDEX_BITS-1:0] read_index,
  output logic [127:0]              read_data,

  input  logic                      free_valid,
  input  logic [FAR_INDEX_BITS-1:0] free_index
);

  localparam int GROUPS      = 16;
  localparam int GROUP_SIZE  = FAR_ENTRIES / GROUPS;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE);

  logic                      flush;
  logic [FAR_ENTRIES-1:0]    entry_in_use;
  logic                      free_candidate_valid;
  logic [FAR_INDEX_BITS-1:0] free_candidate;
  logic [FAR_INDEX_BITS-1:0] wait_write;
  logic [FAR_INDEX_BITS-1:0] wait_read;
  logic [FAR_INDEX_BITS:0]   wait_count;
  logic                      push_fire;
  logic                      write_fire;
  logic                      wait_fire;
  logic                      read_fire;

  assign flush = core_rst | link_reset_start;

  // Macro port schedule: a read of the oldest waiting vector snoop has priority, and an
  // arrival is written in any other cycle. A read needs an empty hold slot, so it takes
  // at most every other cycle and at most one per vector snoop that the fan-out takes.
  // In a read cycle an arrival can still take an entry when the fan-out issues it at
  // once, because such an entry is never read back and needs no write.
  assign read_fire   = (wait_count != '0) & ~read_valid & ~flush;
  assign push_index  = free_candidate;
  assign claim_ready = free_candidate_valid & ~flush;
  assign push_ready  = claim_ready & ~read_fire;
  assign write_fire  = push_valid & push_ready;
  assign push_fire   = push_valid & (push_ready | (claim_ready & push_issued));
  assign wait_fire   = write_fire & ~push_issued;
  assign pending     = wait_count != '0;
  assign reading     = read_fire;

  // The macros hold the waiting vector snoops as a queue in arrival order, apart from
  // the entries' valid bits. Each row carries its entry index in the top bits of the
  // data, in place of the spare bits of the arrival. An arrival can claim an entry only
  // while one is free, so at most 255 rows wait then and a write never meets an unread
  // row. An arrival that the fan-out takes in its write cycle is written too, so that
  // the macro's enables do not wait for the fan-out's decision, but the queue does not
  // grow and the next arrival takes the same row.
  logic [FAR_INDEX_BITS-1:0] macro_index;
  logic [127:0]              macro_wdata;

  assign macro_index = read_fire ? wait_read : wait_write;
  assign macro_wdata = {push_index, push_data[127-FAR_INDEX_BITS:0]};

  // two macros side by side hold one row
  for (genvar i = 0; i < 2; i++) begin : g_macro
    sram_256x64 u_macro (
      .clk   (core_clk),
      .ce    (write_fire | read_fire),
      .we    (write_fire),
      .addr  (macro_index),
      .wdata (macro_wdata[64*i +: 64]),
      .rdata (read_data[64*i +: 64])
    );
  end

  assign read_index = read_data[127 -: FAR_INDEX_BITS];

  always_ff @(posedge core_clk) begin
    if (flush) begin
      wait_write <= '0;
      wait_read  <= '0;
      wait_count <= '0;
    end else begin
      if (wait_fire) begin
        wait_write <= wait_write + 1'b1;
      end
      if (read_fire) begin
        wait_read <= wait_read + 1'b1;
      end
      wait_count <= wait_count + (FAR_INDEX_BITS + 1)'(wait_fire) - (FAR_INDEX_BITS + 1)'(read_fire);
    end
  end

  // Read data stays on the macro outputs until the next read, and no read is made
  // while the fan-out has not taken it.
  always_ff @(posedge core_clk) begin
    if (flush) begin
      read_valid <= 1'b0;
    end else if (read_fire) begin
      read_valid <= 1'b1;
    end else if (read_take) begin
      read_valid <= 1'b0;
    end
  end

  // set and clear valid bits
  always_ff @(posedge core_clk) begin
    if (flush) begin
      entry_in_use <= '0;
    end else begin
      for (int i = 0; i < FAR_ENTRIES; i++) begin
        if (push_fire && push_index == FAR_INDEX_BITS'(i)) begin
          entry_in_use[i] <= 1'b1;
        end else if (free_valid && free_index == FAR_INDEX_BITS'(i)) begin
          entry_in_use[i] <= 1'b0;
        end
      end
    end
  end

  // Search for a free entry in two stages. The first stage registers the lowest free
  // member of each group of 16, with the current candidate counted as taken. The second
  // picks the lowest group but skips the group of a candidate loaded in the last cycle,
  // because the first stage sampled before that candidate was known. A result is then
  // free and differs from the candidate, so a new candidate is ready in the cycle after
  // each write.
  logic [FAR_ENTRIES-1:0]    free_taken;
  logic [GROUPS-1:0]         free_group_found;
  logic [MEMBER_BITS-1:0]    free_group_member [GROUPS];
  logic                      free_search_found;
  logic [FAR_INDEX_BITS-1:0] free_search_index;

  always_comb begin
    free_taken = entry_in_use;
    if (free_candidate_valid) begin
      free_taken[free_candidate] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      free_group_found[g]  <= 1'b0;
      free_group_member[g] <= '0;
      for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
        if (!free_taken[g * GROUP_SIZE + m]) begin
          free_group_found[g]  <= 1'b1;
          free_group_member[g] <= MEMBER_BITS'(m);
        end
      end
    end
  end

  logic [GROUPS-1:0] free_group_loaded;
  logic [GROUPS-1:0] free_group_usable;
  logic [GROUPS-1:0] free_group_below;
  logic [GROUPS-1:0] free_group_pick;

  always_comb begin
    free_group_usable = free_group_found & ~free_group_loaded;
    for (int g = 0; g < GROUPS; g++) begin
      free_group_below[g] = |(free_group_usable & ((GROUPS'(1) << g) - 1'b1));
    end
    free_group_pick   = free_group_usable & ~free_group_below;
    free_search_found = |free_group_usable;
    free_search_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      free_search_index = free_search_index
                          | ({FAR_INDEX_BITS{free_group_pick[g]}}
                             & {GROUP_BITS'(g), free_group_member[g]});
    end
  end

  // keep one free entry ready
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_candidate_valid <= 1'b0;
    end else if (push_fire || !free_candidate_valid) begin
      free_candidate_valid <= free_search_found;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_fire || !free_candidate_valid) begin
      free_candidate <= free_search_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_group_loaded <= '0;
    end else if (push_fire || !free_candidate_valid) begin
      free_group_loaded <= free_group_pick;
    end else begin
      free_group_loaded <= '0;
    end
  end

endmodule
