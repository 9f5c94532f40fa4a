// Gorlitz-SAB bench stimulus

`timescale 1ns / 1ps

package gorlitz_bench_pkg;

  import gorlitz_pkg::*;
  import gorlitz_ref_pkg::*;

  localparam int PLAN_RSP     = 0;
  localparam int PLAN_DATA    = 1;
  localparam int PLAN_PARTIAL = 2;

  // Register addresses, the ID value and the RespErr codes as the interface
  // document gives them ("Register map" and "CHI mesh port"). The bench takes
  // them from here and not from the RTL package, so that an address or a code
  // changed in the RTL shows at the ports.
  localparam logic [7:0]  SPEC_REG_ID               = 8'h00;
  localparam logic [7:0]  SPEC_REG_CTRL             = 8'h04;
  localparam logic [7:0]  SPEC_REG_MERGE_TIMEOUT    = 8'h08;
  localparam logic [7:0]  SPEC_REG_NODE_IDS         = 8'h0C;
  localparam logic [7:0]  SPEC_REG_CRC_RING         = 8'h40;
  localparam logic [7:0]  SPEC_REG_CRC_CORE         = 8'h44;
  localparam logic [7:0]  SPEC_REG_CRC_LINK         = 8'h48;
  localparam logic [7:0]  SPEC_REG_RESET_STATUS     = 8'h4C;
  localparam logic [7:0]  SPEC_REG_PROTOCOL_ERRORS  = 8'h50;
  localparam logic [7:0]  SPEC_REG_OLD_EPOCH_DROPS  = 8'h54;
  localparam logic [7:0]  SPEC_REG_LATE_RESPONSES   = 8'h58;
  localparam logic [7:0]  SPEC_REG_DATACHECK_ERRORS = 8'h5C;
  localparam logic [7:0]  SPEC_REG_PARITY_ERRORS    = 8'h60;
  localparam logic [7:0]  SPEC_REG_LINK_RESETS      = 8'h64;
  localparam logic [31:0] SPEC_ID_VALUE             = 32'h5AB0_0001;
  localparam logic [1:0]  SPEC_RESP_ERR_OK          = 2'b00;
  localparam logic [1:0]  SPEC_RESP_ERR_DERR        = 2'b10;
  localparam logic [1:0]  SPEC_RESP_ERR_NDERR       = 2'b11;

  // how the caches of one vector snoop answer
  class cache_plan;
    int         kind [TARGETS];
    logic [2:0] resp [TARGETS];
    logic [63:0] byte_enables;
    int         bad_check_target;
    int         bad_check_half;
    int         poison_target;
    int         poison_half;
    int         delay [TARGETS];
    logic [1:0] resp_err [TARGETS];

    function new();
      for (int t = 0; t < TARGETS; t++) begin
        kind[t] = PLAN_RSP;
        resp[t] = RESP_I;
        delay[t] = 0;
        resp_err[t] = SPEC_RESP_ERR_OK;
      end
      byte_enables = '1;
      bad_check_target = -1;
      bad_check_half = 0;
      poison_target = -1;
      poison_half = 0;
    endfunction

    // pick legal answers: one dirty owner at most, RetToSrc returns data
    function void randomize_plan(bench_random random, logic [TARGETS-1:0] mask, bit rts_valid, int rts_target,
                                 int data_percent, int partial_percent, bit dataless);
      int dirty;
      dirty = -1;
      for (int t = 0; t < TARGETS; t++) begin
        if (!mask[t]) begin
          continue;
        end
        kind[t] = PLAN_RSP;
        resp[t] = random.chance(60) ? RESP_I : RESP_SC;
        if (dataless) begin
          continue;
        end
        if (dirty < 0 && random.chance(data_percent / 2)) begin
          dirty = t;
          kind[t] = PLAN_DATA;
          resp[t] = random.chance(50) ? RESP_I_PD : RESP_SC_PD;
        end else if (random.chance(data_percent)) begin
          kind[t] = PLAN_DATA;
          resp[t] = random.chance(50) ? RESP_SC : RESP_I;
        end
      end
      if (!dataless && rts_valid && mask[rts_target] && kind[rts_target] == PLAN_RSP) begin
        kind[rts_target] = PLAN_DATA;
        resp[rts_target] = RESP_SC;
      end
      if (!dataless && random.chance(partial_percent)) begin
        int owner;
        owner = -1;
        for (int t = 0; t < TARGETS; t++) begin
          if (mask[t] && owner < 0) begin
            owner = t;
          end
          kind[t] = PLAN_RSP;
          resp[t] = RESP_I;
        end
        kind[owner] = PLAN_PARTIAL;
        resp[owner] = RESP_I_PD;
        byte_enables = {random.next64()};
        if (byte_enables == '0) begin
          byte_enables = 64'h1;
        end
      end
    endfunction

    // let some targets answer with DERR or NDERR, every beat of a target alike
    function void randomize_errors(bench_random random, logic [TARGETS-1:0] mask, int percent);
      for (int t = 0; t < TARGETS; t++) begin
        if (mask[t] && random.chance(percent)) begin
          resp_err[t] = random.chance(50) ? SPEC_RESP_ERR_DERR : SPEC_RESP_ERR_NDERR;
        end
      end
    endfunction

    // flits for one target answering a snoop
    function void responses(snp_flit_t snoop, int target, ref cache_response_t out [$]);
      cache_response_t r;
      r = '{default: '0};
      if (kind[target] == PLAN_RSP) begin
        r.is_data = 0;
        r.rsp = '0;
        r.rsp.tgt_id = snoop.src_id;
        r.rsp.src_id = snoop.tgt_id;
        r.rsp.txn_id = snoop.txn_id;
        r.rsp.opcode = RSP_SNP_RESP;
        r.rsp.resp_err = resp_err[target];
        r.rsp.resp = resp[target];
        out.push_back(r);
        return;
      end
      for (int half = 0; half < 2; half++) begin
        r.is_data = 1;
        r.dat = '0;
        r.dat.tgt_id = snoop.src_id;
        r.dat.src_id = snoop.tgt_id;
        r.dat.txn_id = snoop.txn_id;
        r.dat.opcode = (kind[target] == PLAN_PARTIAL) ? DAT_SNP_RESP_PTL : DAT_SNP_RESP_DATA;
        r.dat.resp_err = resp_err[target];
        r.dat.resp = resp[target];
        r.dat.data_id = half_data_id(half);
        r.dat.be = (kind[target] == PLAN_PARTIAL) ? byte_enables[32*half +: 32] : '1;
        r.dat.data = line_half(snoop.addr, half);
        r.dat.data_check = data_check_256(r.dat.data);
        if (bad_check_target == target && bad_check_half == half) begin
          r.dat.data_check[3] = ~r.dat.data_check[3];
        end
        if (poison_target == target && poison_half == half) begin
          r.dat.poison = 4'b0010;
        end
        out.push_back(r);
      end
    endfunction
  endclass

  // combined response that the partner's caches would give
  function automatic cresp_message_t partner_answer(bench_random random, vsnp_flit_t v, int data_percent,
                                                    int partial_percent, int poison_percent, int err_percent);
    far_entry f;
    cache_plan plan;
    cache_response_t beats [$];
    snp_flit_t snoop;
    int order [$];
    cresp_message_t m;
    f = new(v);
    plan = new();
    plan.randomize_plan(random, v.mask, v.rts_valid, int'(v.rts_target), data_percent, partial_percent, 0);
    if (err_percent > 0) begin
      plan.randomize_errors(random, v.mask, err_percent);
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (v.mask[t]) begin
        if (random.chance(poison_percent) && plan.kind[t] != PLAN_RSP) begin
          plan.poison_target = t;
          plan.poison_half = random.below(2);
        end
      end
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (!v.mask[t]) begin
        continue;
      end
      snoop = '0;
      snoop.tgt_id = {2'b00, 5'(t)};
      snoop.addr = v.addr;
      plan.responses(snoop, t, beats);
    end

    // merge in a random arrival order
    while (beats.size() > 0) begin
      int pick;
      pick = random.below(beats.size() < 4 ? beats.size() : 4);
      f.merge(beats[pick]);
      beats.delete(pick);
    end
    m = f.message();
    return m;
  endfunction

  // pack and unpack the link flits of a combined response
  function automatic void cresp_flits(cresp_message_t m, ref logic [FLIT_BITS-1:0] flits [$]);
    flits.push_back(FLIT_BITS'(m.header));
    if (m.header.has_data) begin
      flits.push_back(m.data[0]);
      flits.push_back(m.data[1]);
      flits.push_back(FLIT_BITS'(m.tail));
    end
  endfunction

endpackage
