// Near tracker

module near_tracker
  import gorlitz_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     core_por,

  input  logic                     link_reset_start,
  output logic                     epoch,
  output logic                     tag_available,

  input  logic                     alloc_valid,
  output logic                     alloc_ready,
  output logic [NEAR_TAG_BITS-1:0] alloc_tag,
  input  logic [NODE_ID_BITS-1:0]  alloc_home,
  input  logic [TXN_ID_BITS-1:0]   alloc_txn_id,
  input  logic [TARGETS-1:0]       alloc_mask,
  input  logic [4:0]               alloc_opcode,
  input  logic                     alloc_hold,

  input  logic                     lookup_valid,
  output logic                     lookup_ready,
  input  logic [NEAR_TAG_BITS-1:0] lookup_tag,
  output logic                     lookup_rvalid,
  output logic                     lookup_open,
  output logic [NODE_ID_BITS-1:0]  lookup_home,
  output logic [TXN_ID_BITS-1:0]   lookup_txn_id,
  output logic [TARGETS-1:0]       lookup_mask,

  input  logic                     free_valid,
  input  logic [NEAR_TAG_BITS-1:0] free_tag,

  output logic                     open_found,
  output logic [NEAR_TAG_BITS-1:0] open_tag
);

  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = NEAR_ENTRIES / GROUPS;

  logic [NEAR_ENTRIES-1:0]  entry_open;
  logic                     write_slot;
  logic                     candidate_valid;
  logic [NEAR_TAG_BITS-1:0] candidate;
  logic                     alloc_fire;
  logic                     lookup_fire;

  // Macro port schedule: write_slot toggles every cycle. Allocation writes only in a
  // write slot and lookups read only in the other, so the single-port macro never sees
  // two accesses in one cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  assign alloc_ready  = write_slot & candidate_valid & ~alloc_hold;
  assign alloc_tag    = candidate;
  assign alloc_fire   = alloc_valid & alloc_ready;
  assign lookup_ready = ~write_slot & ~core_rst;
  assign lookup_fire  = lookup_valid & lookup_ready;

  // Tracker macro
  logic                     macro_ce;
  logic [NEAR_TAG_BITS-1:0] macro_addr;
  logic [63:0]              macro_wdata;
  // Bits 55:51 hold the opcode, which is not read back, and bits 63:56 are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_ce    = alloc_fire | lookup_fire;
  assign macro_addr  = write_slot ? candidate : lookup_tag;
  assign macro_wdata = {8'd0, alloc_opcode, alloc_mask, alloc_txn_id, alloc_home};

  sram_256x64 u_entries (
    .clk   (core_clk),
    .ce    (macro_ce),
    .we    (write_slot),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  assign lookup_home   = macro_rdata[NODE_ID_BITS-1:0];
  assign lookup_txn_id = macro_rdata[NODE_ID_BITS +: TXN_ID_BITS];
  assign lookup_mask   = macro_rdata[NODE_ID_BITS+TXN_ID_BITS +: TARGETS];

  // Return the valid bit with the read data
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lookup_rvalid <= 1'b0;
    end else begin
      lookup_rvalid <= lookup_fire;
    end
  end

  // Count an entry freed in the lookup cycle as closed
  always_ff @(posedge core_clk) begin
    if (lookup_fire) begin
      lookup_open <= entry_open[lookup_tag] & ~(free_valid & (free_tag == lookup_tag));
    end
  end

  // Set and clear valid bits
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      entry_open <= '0;
    end else begin
      for (int i = 0; i < NEAR_ENTRIES; i++) begin
        if (alloc_fire && candidate == NEAR_TAG_BITS'(i)) begin
          entry_open[i] <= 1'b1;
        end else if (free_valid && free_tag == NEAR_TAG_BITS'(i)) begin
          entry_open[i] <= 1'b0;
        end
      end
    end
  end

  // Toggle epoch at each link reset
  always_ff @(posedge core_clk) begin
    if (core_por) begin
      epoch <= 1'b0;
    end else if (link_reset_start) begin
      epoch <= ~epoch;
    end
  end

  // Search for a free tag in two stages. The first stage finds the lowest free tag in
  // each group of 16, with the current candidate counted as taken, and registers it. The
  // second picks the lowest group. A tag found this way was free when it was sampled and
  // was not the candidate, and only the candidate can be allocated, so it is still free.
  logic [NEAR_ENTRIES-1:0] taken;
  logic [GROUPS-1:0]       group_found;
  logic [3:0]              group_index [GROUPS];

  always_comb begin
    taken = entry_open;
    if (candidate_valid) begin
      taken[candidate] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_found[g] <= 1'b0;
      group_index[g] <= '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (!taken[g * GROUP_SIZE + i]) begin
          group_found[g] <= 1'b1;
          group_index[g] <= 4'(i);
        end
      end
    end
  end

  logic                     search_found;
  logic [NEAR_TAG_BITS-1:0] search_tag;

  always_comb begin
    search_found = 1'b0;
    search_tag   = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_found[g]) begin
        search_found = 1'b1;
        search_tag   = {4'(g), group_index[g]};
      end
    end
  end

  // Keep one free tag ready for the next write slot
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      candidate_valid <= 1'b0;
    end else if (alloc_fire) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_valid) begin
      candidate_valid <= search_found;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!candidate_valid && !alloc_fire) begin
      candidate <= search_tag;
    end
  end

  // Find the lowest open tag for the link-reset sweep, in the same two stages. The
  // result lags the valid bits by two cycles, and the sweep waits that long after it
  // frees an entry.
  logic [GROUPS-1:0] group_open;
  logic [3:0]        group_open_index [GROUPS];

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_open[g]       <= 1'b0;
      group_open_index[g] <= '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (entry_open[g * GROUP_SIZE + i]) begin
          group_open[g]       <= 1'b1;
          group_open_index[g] <= 4'(i);
        end
      end
    end
  end

  always_comb begin
    open_found = 1'b0;
    open_tag   = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_open[g]) begin
        open_found = 1'b1;
        open_tag   = {4'(g), group_open_index[g]};
      end
    end
  end

  // Flag a free tag for the merge window
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tag_available <= 1'b0;
    end else begin
      tag_available <= ~(&entry_open) & ~alloc_hold;
    end
  end

endmodule
