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
  input  logic [127:0]              push_data,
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
  logic [FAR_ENTRIES-1:0]    entry_waiting;
  logic                      free_candidate_valid;
  logic [FAR_INDEX_BITS-1:0] free_candidate;
  logic                      read_candidate_valid;
  logic [FAR_INDEX_BITS-1:0] read_candidate;
  logic                      push_fire;
  logic                      write_fire;
  logic                      read_fire;

  assign flush = core_rst | link_reset_start;

  // Macro port schedule: a read of the next waiting entry has priority, and an arrival
  // is written in any other cycle. A read needs an empty hold slot and a fresh read
  // candidate, so it takes at most every other cycle and at most one per vector snoop
  // that the fan-out takes. In a read cycle an arrival can still take an entry when the
  // fan-out issues it at once, because such an entry is never read back and needs no
  // write.
  assign read_fire   = read_candidate_valid & ~read_valid & ~flush;
  assign push_index  = free_candidate;
  assign claim_ready = free_candidate_valid & ~flush;
  assign push_ready  = claim_ready & ~read_fire;
  assign write_fire  = push_valid & push_ready;
  assign push_fire   = push_valid & (push_ready | (claim_ready & push_issued));
  assign pending     = |entry_waiting;
  assign reading     = read_fire;

  // two macros side by side hold one entry
  logic [FAR_INDEX_BITS-1:0] macro_index;

  assign macro_index = read_fire ? read_candidate : free_candidate;

  for (genvar i = 0; i < 2; i++) begin : g_macro
    sram_256x64 u_macro (
      .clk   (core_clk),
      .ce    (write_fire | read_fire),
      .we    (write_fire),
      .addr  (macro_index),
      .wdata (push_data[64*i +: 64]),
      .rdata (read_data[64*i +: 64])
    );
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

  always_ff @(posedge core_clk) begin
    if (read_fire) begin
      read_index <= read_candidate;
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

  // mark entries that wait for the fan-out
  always_ff @(posedge core_clk) begin
    if (flush) begin
      entry_waiting <= '0;
    end else begin
      for (int i = 0; i < FAR_ENTRIES; i++) begin
        if (push_fire && !push_issued && push_index == FAR_INDEX_BITS'(i)) begin
          entry_waiting[i] <= 1'b1;
        end else if (read_fire && read_candidate == FAR_INDEX_BITS'(i)) begin
          entry_waiting[i] <= 1'b0;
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

  // Choose waiting entries in round-robin order. The first stage looks strictly after
  // the read candidate, which is also the last entry chosen, and registers the first
  // waiting member after it in its group and the lowest waiting member of every group.
  // A valid candidate is left out, so the result is the next entry after it. A new
  // candidate is loaded only while none is valid, and then the first stage saw the same
  // candidate one cycle earlier. Only a read of that candidate clears a waiting bit, so
  // the result still waits when it is loaded.
  logic [GROUP_BITS-1:0]  last_group;
  logic [MEMBER_BITS-1:0] last_member;
  logic [GROUP_SIZE-1:0]  last_group_waiting;
  logic [GROUP_SIZE-1:0]  after_last;
  logic [FAR_ENTRIES-1:0] wait_open;

  assign last_group  = read_candidate[FAR_INDEX_BITS-1:MEMBER_BITS];
  assign last_member = read_candidate[MEMBER_BITS-1:0];

  always_comb begin
    wait_open = entry_waiting;
    if (read_candidate_valid) begin
      wait_open[read_candidate] = 1'b0;
    end
    last_group_waiting = entry_waiting[GROUP_SIZE*last_group +: GROUP_SIZE];
    for (int m = 0; m < GROUP_SIZE; m++) begin
      after_last[m] = last_group_waiting[m] && MEMBER_BITS'(m) > last_member;
    end
  end

  logic                   wait_after_found;
  logic [MEMBER_BITS-1:0] wait_after_member;
  logic [GROUP_BITS-1:0]  wait_search_group;
  logic [GROUPS-1:0]      wait_group_found;
  logic [GROUPS-1:0]      wait_later_found;
  logic [MEMBER_BITS-1:0] wait_group_member [GROUPS];

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      wait_later_found[g] <= ~flush && GROUP_BITS'(g) > last_group
                             && |wait_open[g * GROUP_SIZE +: GROUP_SIZE];
    end
  end

  always_ff @(posedge core_clk) begin
    wait_search_group <= last_group;
    wait_after_found  <= 1'b0;
    wait_after_member <= '0;
    for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
      if (after_last[m]) begin
        wait_after_found  <= ~flush;
        wait_after_member <= MEMBER_BITS'(m);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      wait_group_found[g]  <= 1'b0;
      wait_group_member[g] <= '0;
      for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
        if (wait_open[g * GROUP_SIZE + m]) begin
          wait_group_found[g]  <= ~flush;
          wait_group_member[g] <= MEMBER_BITS'(m);
        end
      end
    end
  end

  // pick the first group after the last one, else the lowest group
  logic [GROUPS-1:0]         wait_later_below;
  logic [GROUPS-1:0]         wait_group_below;
  logic [FAR_INDEX_BITS-1:0] wait_later_index;
  logic [FAR_INDEX_BITS-1:0] wait_lowest_index;
  logic                      wait_search_found;
  logic [FAR_INDEX_BITS-1:0] wait_search_index;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      wait_later_below[g] = |(wait_later_found & ((GROUPS'(1) << g) - 1'b1));
      wait_group_below[g] = |(wait_group_found & ((GROUPS'(1) << g) - 1'b1));
    end
    wait_later_index  = '0;
    wait_lowest_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      wait_later_index  = wait_later_index
                          | ({FAR_INDEX_BITS{wait_later_found[g] & ~wait_later_below[g]}}
                             & {GROUP_BITS'(g), wait_group_member[g]});
      wait_lowest_index = wait_lowest_index
                          | ({FAR_INDEX_BITS{wait_group_found[g] & ~wait_group_below[g]}}
                             & {GROUP_BITS'(g), wait_group_member[g]});
    end
    wait_search_found = wait_after_found | (|wait_group_found);
    if (wait_after_found) begin
      wait_search_index = {wait_search_group, wait_after_member};
    end else if (|wait_later_found) begin
      wait_search_index = wait_later_index;
    end else begin
      wait_search_index = wait_lowest_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flush || read_fire) begin
      read_candidate_valid <= 1'b0;
    end else if (!read_candidate_valid) begin
      read_candidate_valid <= wait_search_found;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_candidate <= '0;
    end else if (!read_candidate_valid && wait_search_found) begin
      read_candidate <= wait_search_index;
    end
  end

endmodule
