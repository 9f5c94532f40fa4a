// Gorlitz-SAB transaction-level reference model

`timescale 1ns / 1ps

package gorlitz_ref_pkg;

  import gorlitz_pkg::*;

  // checks and failures
  int unsigned fail_count;
  int unsigned check_count;
  int unsigned fail_print_limit;

  // start the counts from zero, also when a netlist simulation fills variables at random
  function automatic void bench_start();
    fail_count = 0;
    check_count = 0;
    fail_print_limit = 40;
  endfunction

  function automatic void bench_fail(string message);
    fail_count++;
    if (fail_count <= fail_print_limit) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void bench_check(bit condition, string message);
    check_count++;
    if (!condition) begin
      bench_fail(message);
    end
  endfunction

  // xorshift generator so that runs repeat under any simulator seed
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next64() % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] bits256();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) begin
        value[64*i +: 64] = next64();
      end
      return value;
    endfunction
  endclass

  // node identifiers of the two quadrants
  function automatic logic [NODE_ID_BITS-1:0] far_target_node(config_t cfg, int target);
    return {cfg.far_quadrant, 5'(target)};
  endfunction

  function automatic logic [NODE_ID_BITS-1:0] local_cache_node(config_t cfg, int target);
    return {cfg.local_quadrant, 5'(target)};
  endfunction

  // CRC-8 of the configuration, polynomial 0x07, most significant bit first
  function automatic logic [7:0] config_crc(config_t value);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = $bits(config_t) - 1; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc ^= 8'h07;
      end
    end
    return crc;
  endfunction

  // line contents, equal in every valid copy
  function automatic logic [255:0] line_half(logic [LINE_ADDR_BITS-1:0] addr, int half);
    logic [63:0] seed;
    logic [255:0] value;
    seed = {18'h2A5C3, addr} ^ (64'(half + 1) * 64'hD6E8_FEB8_6659_FD93);
    for (int i = 0; i < 4; i++) begin
      seed ^= seed << 13;
      seed ^= seed >> 7;
      seed ^= seed << 17;
      value[64*i +: 64] = seed;
    end
    return value;
  endfunction

  // half of the line carried by a DAT beat
  function automatic int beat_half(logic [1:0] data_id);
    return int'(data_id[1]);
  endfunction

  function automatic logic [1:0] half_data_id(int half);
    return (half == 0) ? 2'b00 : 2'b10;
  endfunction

  // combined response as it crosses the link
  typedef struct {
    cresp_flit_t  header;
    logic [255:0] data [2];
    data_tail_t   tail;
  } cresp_message_t;

  // a response from one cache as it left the pins
  typedef struct {
    bit        is_data;
    bit        unmodelled;
    bit        unused_entry;
    rsp_flit_t rsp;
    dat_flit_t dat;
  } cache_response_t;

  localparam int NEAR_WINDOW   = 0;
  localparam int NEAR_SENT     = 1;
  localparam int NEAR_ANSWERED = 2;

  // one per-target snoop from a home
  class home_target;
    logic [NODE_ID_BITS-1:0]   home;
    logic [TXN_ID_BITS-1:0]    txn;
    logic [LINE_ADDR_BITS-1:0] addr;
    logic [4:0]                opcode;
    logic                      ns;
    logic                      ret_to_src;
    int                        target;
    int                        state;
    int                        tag;
    bit                        error_allowed;
    bit                        have_expect;
    bit                        expect_data;
    rsp_flit_t                 expect_rsp;
    dat_flit_t                 expect_dat [2];
    bit                        beat_seen [2];
    bit                        got_error;
    longint                    sent_time;
  endclass

  // one near tracker entry as seen in a vector snoop
  class near_entry;
    int                        tag;
    logic                      epoch;
    logic [NODE_ID_BITS-1:0]   home;
    logic [TXN_ID_BITS-1:0]    txn;
    logic [TARGETS-1:0]        mask;
    logic [LINE_ADDR_BITS-1:0] addr;
    longint                    seen_time;
  endclass

  // one vector snoop from the partner and the responses of its caches
  class far_entry;
    vsnp_flit_t         vsnp;
    int                 entry;
    logic [TARGETS-1:0] pending;
    logic [TARGETS-1:0] responded;
    int                 generation;
    bit                 draining;
    bit                 complete;
    int                 count;
    logic [2:0]         resp [TARGETS];
    int                 beats [TARGETS];
    bit                 has_data;
    bit                 owner_valid;
    int                 owner;
    bit                 partial;
    logic [63:0]        byte_enables;
    bit                 half_written [2];
    logic [255:0]       half_data [2];
    logic [1:0]         poison;
    logic [1:0]         resp_err;
    int                 protocol_errors;
    int                 datacheck_errors;
    int                 late_flits;
    int                 last_target;
    longint             last_response_time;
    bit                 last_is_data;

    function new(vsnp_flit_t v);
      vsnp = v;
      entry = -1;
      last_target = -1;
      pending = v.mask;
      responded = '0;
      count = 0;
      has_data = 0;
      owner_valid = 0;
      owner = 0;
      partial = 0;
      byte_enables = '0;
      poison = '0;
      resp_err = RESP_ERR_OK;
      for (int t = 0; t < TARGETS; t++) begin
        resp[t] = RESP_I;
        beats[t] = 0;
      end
      half_written[0] = 0;
      half_written[1] = 0;
      half_data[0] = '0;
      half_data[1] = '0;
      generation = 0;
      draining = 0;
      complete = 0;
      protocol_errors = 0;
      datacheck_errors = 0;
      late_flits = 0;
      last_response_time = 0;
      last_is_data = 0;
    endfunction

    // a draining entry counts the targets not snooped as answered
    function int expected_count();
      if (draining) begin
        return 2 * $countones(vsnp.mask & ~pending);
      end
      return 2 * $countones(vsnp.mask);
    endfunction

    // merge one response in pin order
    function void merge(cache_response_t r);
      int target;
      logic [2:0] state;
      if (!r.is_data) begin
        target = int'(r.rsp.src_id[TARGET_BITS-1:0]);
        state = r.rsp.resp;
        count += 2;
        if (r.rsp.resp_err > resp_err) begin
          resp_err = r.rsp.resp_err;
        end
      end else begin
        target = int'(r.dat.src_id[TARGET_BITS-1:0]);
        state = r.dat.resp;
        count += 1;
        beats[target]++;
        if (r.dat.resp_err > resp_err) begin
          resp_err = r.dat.resp_err;
        end
      end
      responded[target] = 1'b1;
      resp[target] = state;

      // partial entries keep byte enables in place of states
      if (partial && state != RESP_I && !(owner_valid && owner == target)) begin
        protocol_errors++;
      end

      if (r.is_data) begin
        int half;
        bit bad_check;
        half = beat_half(r.dat.data_id);
        bad_check = (r.dat.data_check != data_check_256(r.dat.data));
        if (bad_check) begin
          datacheck_errors++;
        end
        has_data = 1;
        if (r.dat.opcode == DAT_SNP_RESP_PTL) begin
          if (!partial) begin
            for (int t = 0; t < TARGETS; t++) begin
              if (responded[t] && t != target && resp[t] != RESP_I) begin
                protocol_errors++;
              end
            end
          end
          partial = 1;
          owner_valid = 1;
          owner = target;
          byte_enables[32*half +: 32] = r.dat.be;
        end else if (!partial) begin
          if (!owner_valid) begin
            owner_valid = 1;
            owner = target;
          end else if (state[2] && !resp[owner][2]) begin
            owner = target;
          end
        end
        if (!half_written[half]) begin
          half_written[half] = 1;
          half_data[half] = r.dat.data;
          poison[half] = (|r.dat.poison) | bad_check;
        end
      end
    endfunction

    function cresp_message_t message();
      cresp_message_t m;
      m.header = '0;
      m.header.kind = LINK_CRESP;
      m.header.epoch = vsnp.epoch;
      m.header.near_tag = vsnp.near_tag;
      m.header.has_data = has_data;
      m.header.partial = partial;
      m.header.poison = has_data ? (poison | {!half_written[1], !half_written[0]}) : 2'b00;
      m.header.resp_err = resp_err;
      m.header.owner_valid = owner_valid;
      m.header.owner = TARGET_BITS'(owner);
      m.header.owner_resp = owner_valid ? resp[owner] : RESP_I;
      if (partial) begin
        m.header.states = {64'h0, byte_enables};
      end else begin
        for (int t = 0; t < TARGETS; t++) begin
          m.header.states[4*t +: 4] = {responded[t], resp[t]};
        end
      end
      m.data[0] = half_data[0];
      m.data[1] = half_data[1];
      m.tail = '0;
      m.tail.parity = {data_check_256(half_data[1]), data_check_256(half_data[0])};
      m.tail.be = partial ? byte_enables : '1;
      return m;
    endfunction
  endclass

  // the reference model
  class gorlitz_ref;
    config_t cfg;

    // near side
    home_target targets [int];
    near_entry  entries [int];
    logic       epoch;
    bit         epoch_known;
    bit         epoch_must_change;
    logic       epoch_before_reset;
    int         vsnp_count;
    int         near_answers;
    int         error_answers;
    int         expected_old_epoch_drops;

    // far side
    far_entry   far_list [$];
    far_entry   busy [int];
    far_entry   expect_cresp [int];
    int         generation;
    int         expected_late_flits;
    int         expected_datacheck_errors;
    int         expected_protocol_errors;
    int         cresp_count;
    int         far_snoop_count;
    int         merged_responses;

    function new();
      cfg = '0;
      epoch = 0;
      epoch_known = 0;
      epoch_before_reset = 0;
      vsnp_count = 0;
      near_answers = 0;
      error_answers = 0;
      cresp_count = 0;
      far_snoop_count = 0;
      merged_responses = 0;
      expected_old_epoch_drops = 0;
      expected_late_flits = 0;
      expected_datacheck_errors = 0;
      expected_protocol_errors = 0;
      epoch_must_change = 0;
      generation = 0;
    endfunction

    function int target_key(logic [NODE_ID_BITS-1:0] home, logic [TXN_ID_BITS-1:0] txn, int target);
      return int'({home, txn, 5'(target)});
    endfunction

    // a per-target snoop left the mesh pins
    function void home_snoop_sent(snp_flit_t s, longint now);
      home_target h;
      int key;
      int target;
      target = int'(s.tgt_id[TARGET_BITS-1:0]);
      key = target_key(s.src_id, s.txn_id, target);
      if (targets.exists(key) && targets[key].state != NEAR_ANSWERED) begin
        bench_fail($sformatf("bench sent home %0h txn %0h target %0d twice", s.src_id, s.txn_id, target));
      end
      h = new();
      h.home = s.src_id;
      h.txn = s.txn_id;
      h.addr = s.addr;
      h.opcode = s.opcode;
      h.ns = s.ns;
      h.ret_to_src = s.ret_to_src;
      h.target = target;
      h.state = NEAR_WINDOW;
      h.tag = -1;
      h.error_allowed = 0;
      h.have_expect = 0;
      h.got_error = 0;
      h.beat_seen[0] = 0;
      h.beat_seen[1] = 0;
      h.sent_time = now;
      targets[key] = h;
    endfunction

    // a vector snoop left the link pins
    function near_entry vsnp_seen(vsnp_flit_t v, longint now);
      near_entry e;
      home_target found [$];
      int rts_count;
      vsnp_count++;
      bench_check(v.kind == LINK_VSNP, "vector snoop kind");
      bench_check(v.mask != '0, $sformatf("vector snoop tag %0d has an empty mask", v.near_tag));
      if (!epoch_known) begin
        epoch = v.epoch;
        epoch_known = 1;
      end else if (epoch_must_change) begin
        bench_check(v.epoch != epoch_before_reset,
                    $sformatf("epoch %0d after a link reset equals the epoch before it", v.epoch));
        epoch = v.epoch;
        epoch_must_change = 0;
      end else begin
        bench_check(v.epoch == epoch, $sformatf("vector snoop epoch %0d, expected %0d", v.epoch, epoch));
      end
      if (entries.exists(int'(v.near_tag))) begin
        bench_fail($sformatf("near tag %0d reused while its entry is open", v.near_tag));
      end

      // find the per-target snoops it carries
      foreach (targets[key]) begin
        home_target h;
        h = targets[key];
        if (h.state == NEAR_WINDOW && h.addr == v.addr && v.mask[h.target]) begin
          found.push_back(h);
        end
      end
      e = new();
      e.tag = int'(v.near_tag);
      e.epoch = v.epoch;
      e.mask = v.mask;
      e.addr = v.addr;
      e.seen_time = now;
      if (found.size() == 0) begin
        bench_fail($sformatf("vector snoop tag %0d addr %0h mask %08h matches no snoop in the window",
                             v.near_tag, v.addr, v.mask));
        return e;
      end
      e.home = found[0].home;
      e.txn = found[0].txn;
      rts_count = 0;
      foreach (found[i]) begin
        home_target h;
        h = found[i];
        if (h.home != e.home || h.txn != e.txn) begin
          bench_fail($sformatf("vector snoop tag %0d mixes home %0h txn %0h with home %0h txn %0h",
                               v.near_tag, e.home, e.txn, h.home, h.txn));
        end
        bench_check(h.opcode == v.opcode && h.ns == v.ns,
                    $sformatf("vector snoop tag %0d opcode %0h ns %0d, snoop had %0h %0d",
                              v.near_tag, v.opcode, v.ns, h.opcode, h.ns));
        if (h.ret_to_src) begin
          rts_count++;
          bench_check(v.rts_valid && int'(v.rts_target) == h.target,
                      $sformatf("vector snoop tag %0d lost RetToSrc of target %0d", v.near_tag, h.target));
        end
        h.state = NEAR_SENT;
        h.tag = e.tag;
        h.error_allowed = 0;
        h.have_expect = 0;
      end
      if (rts_count == 0) begin
        bench_check(!v.rts_valid, $sformatf("vector snoop tag %0d sets RetToSrc no snoop asked for", v.near_tag));
      end
      bench_check(found.size() == $countones(v.mask),
                  $sformatf("vector snoop tag %0d mask %08h holds %0d targets not snooped",
                            v.near_tag, v.mask, $countones(v.mask) - found.size()));
      entries[e.tag] = e;
      return e;
    endfunction

    // expected mesh responses for one combined response
    function void expand(near_entry e, cresp_message_t m);
      for (int t = 0; t < TARGETS; t++) begin
        home_target h;
        int key;
        if (!e.mask[t]) begin
          continue;
        end
        key = target_key(e.home, e.txn, t);
        if (!targets.exists(key)) begin
          continue;
        end
        h = targets[key];
        h.have_expect = 1;
        h.expect_rsp = '0;
        h.expect_rsp.tgt_id = e.home;
        h.expect_rsp.src_id = far_target_node(cfg, t);
        h.expect_rsp.txn_id = e.txn;
        h.expect_rsp.opcode = RSP_SNP_RESP;
        h.expect_rsp.resp_err = m.header.resp_err;
        h.expect_rsp.resp = m.header.partial ? RESP_I : m.header.states[4*t +: 3];
        h.expect_data = m.header.has_data && m.header.owner_valid && int'(m.header.owner) == t;
        for (int half = 0; half < 2; half++) begin
          dat_flit_t d;
          d = '0;
          d.tgt_id = e.home;
          d.src_id = far_target_node(cfg, t);
          d.txn_id = e.txn;
          d.opcode = m.header.partial ? DAT_SNP_RESP_PTL : DAT_SNP_RESP_DATA;
          d.resp_err = m.header.resp_err;
          d.resp = m.header.owner_resp;
          d.data_id = half_data_id(half);
          d.be = m.header.partial ? m.tail.be[32*half +: 32] : '1;
          d.data = m.data[half];
          d.data_check = data_check_256(m.data[half]);
          d.poison = (m.header.poison[half] || data_check_256(m.data[half]) != m.tail.parity[32*half +: 32]) ? 4'hF : 4'h0;
          h.expect_dat[half] = d;
        end
      end
    endfunction

    // the partner sent a combined response for one of our vector snoops
    function void partner_cresp_sent(cresp_message_t m);
      near_entry e;
      int tag;
      tag = int'(m.header.near_tag);
      if (epoch_must_change || m.header.epoch != epoch) begin
        expected_old_epoch_drops++;
        return;
      end
      if (!entries.exists(tag)) begin
        bench_fail($sformatf("bench answered near tag %0d that has no entry", tag));
        return;
      end
      e = entries[tag];
      expand(e, m);
      entries.delete(tag);
    endfunction

    function string rsp_text(rsp_flit_t r);
      return $sformatf("tgt %0h src %0h txn %0h op %0h err %0d resp %0d",
                       r.tgt_id, r.src_id, r.txn_id, r.opcode, r.resp_err, r.resp);
    endfunction

    function string dat_text(dat_flit_t d);
      return $sformatf("tgt %0h src %0h txn %0h op %0h err %0d resp %0d id %0d be %08h poison %0h check %08h data %064h",
                       d.tgt_id, d.src_id, d.txn_id, d.opcode, d.resp_err, d.resp, d.data_id,
                       d.be, d.poison, d.data_check, d.data);
    endfunction

    function home_target answer_target(logic [NODE_ID_BITS-1:0] home, logic [TXN_ID_BITS-1:0] txn,
                                       logic [NODE_ID_BITS-1:0] src, string what);
      int key;
      int target;
      target = int'(src[TARGET_BITS-1:0]);
      bench_check(src == far_target_node(cfg, target),
                  $sformatf("%s source %0h is not a far target node", what, src));
      key = target_key(home, txn, target);
      if (!targets.exists(key) || targets[key].state == NEAR_ANSWERED) begin
        bench_fail($sformatf("%s to home %0h txn %0h from target %0d answers no open snoop", what, home, txn, target));
        return null;
      end
      return targets[key];
    endfunction

    // a response left the mesh TX pins
    function void home_rsp_seen(rsp_flit_t r);
      home_target h;
      bit is_error;
      h = answer_target(r.tgt_id, r.txn_id, r.src_id, "response");
      if (h == null) begin
        return;
      end
      is_error = (r.opcode == RSP_SNP_RESP && r.resp_err == RESP_ERR_NDERR && r.resp == RESP_I);
      if (is_error && h.error_allowed) begin
        error_answers++;
      end else if (!h.have_expect) begin
        bench_fail($sformatf("response %s before its combined response", rsp_text(r)));
      end else if (h.expect_data) begin
        bench_fail($sformatf("response %s, expected a data response", rsp_text(r)));
      end else begin
        bench_check(r == h.expect_rsp,
                    $sformatf("response %s, expected %s", rsp_text(r), rsp_text(h.expect_rsp)));
      end
      h.state = NEAR_ANSWERED;
      near_answers++;
      targets.delete(target_key(h.home, h.txn, h.target));
    endfunction

    // a data beat left the mesh TX pins
    function void home_dat_seen(dat_flit_t d);
      home_target h;
      int half;
      h = answer_target(d.tgt_id, d.txn_id, d.src_id, "data response");
      if (h == null) begin
        return;
      end
      half = beat_half(d.data_id);
      if (!h.have_expect || !h.expect_data) begin
        bench_fail($sformatf("data beat %s, expected %s", dat_text(d),
                             h.have_expect ? "a dataless response" : "nothing yet"));
        h.state = NEAR_ANSWERED;
        return;
      end
      if (h.beat_seen[half]) begin
        bench_fail($sformatf("data beat %s repeats half %0d", dat_text(d), half));
      end
      bench_check(d == h.expect_dat[half],
                  $sformatf("data beat %s, expected %s", dat_text(d), dat_text(h.expect_dat[half])));
      h.beat_seen[half] = 1;
      if (h.beat_seen[0] && h.beat_seen[1]) begin
        h.state = NEAR_ANSWERED;
        near_answers++;
        targets.delete(target_key(h.home, h.txn, h.target));
      end
    endfunction

    // the link went down: open entries may be answered with the error response
    function void link_down();
      generation++;
      // Two link resets with no vector snoop between leave the epoch unknown,
      // since the epoch is one bit.
      if (epoch_known && !epoch_must_change) begin
        epoch_before_reset = epoch;
        epoch_must_change = 1;
      end else if (epoch_must_change) begin
        epoch_known = 0;
        epoch_must_change = 0;
      end
      foreach (targets[key]) begin
        if (targets[key].state != NEAR_ANSWERED && !targets[key].beat_seen[0] && !targets[key].beat_seen[1]) begin
          targets[key].error_allowed = 1;
        end
      end
      entries.delete();
      foreach (far_list[i]) begin
        far_entry f;
        f = far_list[i];
        if (!f.complete) begin
          f.draining = 1;
          if (f.entry >= 0 && f.count >= f.expected_count()) begin
            f.complete = 1;
            busy.delete(f.entry);
          end
        end
      end
      expect_cresp.delete();
    endfunction

    function int open_home_targets();
      int open;
      open = 0;
      foreach (targets[key]) begin
        if (targets[key].state != NEAR_ANSWERED) begin
          open++;
        end
      end
      return open;
    endfunction

    function void report_open_targets(int limit);
      int shown;
      shown = 0;
      foreach (targets[key]) begin
        home_target h;
        h = targets[key];
        if (h.state != NEAR_ANSWERED && shown < limit) begin
          bench_fail($sformatf("home %0h txn %0h target %0d addr %0h never answered (state %0d tag %0d)",
                               h.home, h.txn, h.target, h.addr, h.state, h.tag));
          shown++;
        end
      end
    endfunction

    function void report_far(int limit);
      int shown;
      shown = 0;
      foreach (far_list[i]) begin
        if (!far_list[i].complete && !far_list[i].draining && shown < limit) begin
          bench_fail($sformatf("vector snoop tag %0d epoch %0d addr %0h mask %08h: entry %0d, targets not snooped %08h, %0d of %0d halves",
                               far_list[i].vsnp.near_tag, far_list[i].vsnp.epoch, far_list[i].vsnp.addr, far_list[i].vsnp.mask,
                               far_list[i].entry, far_list[i].pending, far_list[i].count, far_list[i].expected_count()));
          shown++;
        end
      end
    endfunction

    function void forget_answered();
      int answered [$];
      foreach (targets[key]) begin
        if (targets[key].state == NEAR_ANSWERED) begin
          answered.push_back(key);
        end
      end
      foreach (answered[i]) begin
        targets.delete(answered[i]);
      end
    endfunction

    // far side: the partner sent a vector snoop
    function far_entry partner_vsnp_sent(vsnp_flit_t v);
      far_entry f;
      f = new(v);
      f.generation = generation;
      f.draining = 0;
      f.complete = 0;
      far_list.push_back(f);
      return f;
    endfunction

    // a per-cache snoop left the mesh TX pins
    function far_entry cache_snoop_seen(snp_flit_t s);
      far_entry f;
      int target;
      int entry;
      target = int'(s.tgt_id[TARGET_BITS-1:0]);
      entry = int'(s.txn_id);
      far_snoop_count++;
      bench_check(s.tgt_id == local_cache_node(cfg, target),
                  $sformatf("cache snoop target %0h is not a local cache node", s.tgt_id));
      bench_check(s.src_id == cfg.bridge_node_id,
                  $sformatf("cache snoop source %0h, expected the bridge %0h", s.src_id, cfg.bridge_node_id));
      f = null;
      foreach (far_list[i]) begin
        if (far_list[i].pending[target] && far_list[i].vsnp.addr == s.addr) begin
          f = far_list[i];
          break;
        end
      end
      if (f == null) begin
        bench_fail($sformatf("cache snoop to target %0d addr %0h txn %0h matches no vector snoop", target, s.addr, s.txn_id));
        return null;
      end
      if (f.entry < 0) begin
        bench_check(entry < COMBINER_ENTRIES,
                    $sformatf("cache snoop entry %0d out of range", entry));
        if (busy.exists(entry)) begin
          bench_fail($sformatf("combiner entry %0d allocated to addr %0h while busy with addr %0h",
                               entry, s.addr, busy[entry].vsnp.addr));
        end
        f.entry = entry;
        busy[entry] = f;
      end else begin
        bench_check(entry == f.entry,
                    $sformatf("cache snoop of one vector snoop uses entry %0d and %0d", f.entry, entry));
      end
      bench_check(s.opcode == f.vsnp.opcode && s.ns == f.vsnp.ns,
                  $sformatf("cache snoop opcode %0h ns %0d, vector snoop had %0h %0d", s.opcode, s.ns, f.vsnp.opcode, f.vsnp.ns));
      bench_check(s.ret_to_src == (f.vsnp.rts_valid && int'(f.vsnp.rts_target) == target),
                  $sformatf("cache snoop to target %0d RetToSrc %0d", target, s.ret_to_src));
      bench_check(target > f.last_target,
                  $sformatf("cache snoop to target %0d after target %0d of one vector snoop", target, f.last_target));
      f.last_target = target;
      f.pending[target] = 1'b0;
      if (f.draining && !busy.exists(f.entry)) begin
        busy[f.entry] = f;
        f.complete = 0;
      end
      return f;
    endfunction

    // a cache response left the bench for the mesh RX pins
    function void cache_response_sent(cache_response_t r, longint now);
      far_entry f;
      int entry;
      entry = r.is_data ? int'(r.dat.txn_id) : int'(r.rsp.txn_id);
      if (!busy.exists(entry)) begin
        bench_fail($sformatf("bench answered combiner entry %0d that is not busy", entry));
        return;
      end
      f = busy[entry];
      if (f.draining) begin
        f.late_flits++;
        expected_late_flits++;
      end
      f.merge(r);
      merged_responses++;
      f.last_response_time = now;
      f.last_is_data = r.is_data;
      if (r.is_data && r.dat.data_check != data_check_256(r.dat.data)) begin
        expected_datacheck_errors++;
      end
      if (f.count >= f.expected_count()) begin
        f.complete = 1;
        busy.delete(entry);
        expected_protocol_errors += f.protocol_errors;
        f.protocol_errors = 0;
        if (!f.draining) begin
          expect_cresp[{f.vsnp.epoch, f.vsnp.near_tag}] = f;
        end
        if (f.pending == '0) begin
          foreach (far_list[i]) begin
            if (far_list[i] == f) begin
              far_list.delete(i);
              break;
            end
          end
        end
      end
    endfunction

    function string header_text(cresp_flit_t c);
      return $sformatf("tag %0d epoch %0d data %0d partial %0d poison %0b err %0d owner %0d/%0d resp %0d states %032h",
                       c.near_tag, c.epoch, c.has_data, c.partial, c.poison, c.resp_err,
                       c.owner_valid, c.owner, c.owner_resp, c.states);
    endfunction

    // a combined response left the link TX pins
    function far_entry cresp_seen(cresp_message_t m);
      far_entry f;
      cresp_message_t expected;
      int key;
      cresp_count++;
      key = int'({m.header.epoch, m.header.near_tag});
      if (!expect_cresp.exists(key)) begin
        bench_fail($sformatf("combined response %s answers no complete entry", header_text(m.header)));
        return null;
      end
      f = expect_cresp[key];
      expect_cresp.delete(key);
      expected = f.message();
      bench_check(m.header == expected.header,
                  $sformatf("combined response %s, expected %s", header_text(m.header), header_text(expected.header)));
      // compare only the halves that a beat wrote, because the header poisons the others
      if (expected.header.has_data) begin
        for (int half = 0; half < 2; half++) begin
          if (f.half_written[half]) begin
            bench_check(m.data[half] == expected.data[half],
                        $sformatf("combined response tag %0d half %0d data %064h, expected %064h",
                                  m.header.near_tag, half, m.data[half], expected.data[half]));
            bench_check(m.tail.parity[32*half +: 32] == expected.tail.parity[32*half +: 32],
                        $sformatf("combined response tag %0d half %0d parity %08h, expected %08h",
                                  m.header.near_tag, half, m.tail.parity[32*half +: 32],
                                  expected.tail.parity[32*half +: 32]));
          end
        end
        bench_check(m.tail.be == expected.tail.be && m.tail.reserved == expected.tail.reserved,
                    $sformatf("combined response tag %0d tail %064h, expected %064h",
                              m.header.near_tag, m.tail, expected.tail));
      end
      return f;
    endfunction
  endclass

endpackage
