// Gorlitz-SAB top-level testbench

`timescale 1ns / 1ps

module gorlitz_sab_tb;

  import gorlitz_pkg::*;
  import gorlitz_ref_pkg::*;
  import gorlitz_bench_pkg::*;

  localparam int SNP = 0;
  localparam int RSP = 1;
  localparam int DAT = 2;

  // Synchronizer grace: a reset reaches the logic a few cycles after the pin (two synchronizer
  // edges, the reset edge and the pin register), so the checks for quiet ports start after it.
  localparam int RESET_GRACE = 6;
  localparam int MESH_CREDIT_MAX = 15;
  localparam int DEACTIVATE_LIMIT = 400;
  localparam int MERGE_WINDOW_ENTRIES = 8;
  localparam real SCAN_PERIOD = 10.0;
  localparam int MOVING_COUNTER_EVENTS = 4000;

  // Bench state that the test sequences write is public, because Verilator otherwise drops a
  // write made in a class method when the method waits in a loop and writes the variable again.

  // run options
  string       test_name;
  int unsigned seed /*verilator public_flat_rw*/;
  real         core_period /*verilator public_flat_rw*/;
  real         link_period /*verilator public_flat_rw*/;
  real         ring_period /*verilator public_flat_rw*/;
  longint      watchdog_ns /*verilator public_flat_rw*/;
  bit          functional_stopped /*verilator public_flat_rw*/;
  bit          scan_running /*verilator public_flat_rw*/;
  bit          scan_clocking /*verilator public_flat_rw*/;

  // clocks and resets
  logic core_clk /*verilator public_flat_rw*/;
  logic link_clk /*verilator public_flat_rw*/;
  logic ring_clk /*verilator public_flat_rw*/;
  logic scan_clk /*verilator public_flat_rw*/;
  logic por_n /*verilator public_flat_rw*/;
  logic core_rst_n /*verilator public_flat_rw*/;
  logic link_rst_n /*verilator public_flat_rw*/;
  logic ring_rst_n /*verilator public_flat_rw*/;
  logic test_mode /*verilator public_flat_rw*/;
  logic scan_en /*verilator public_flat_rw*/;
  logic [15:0] scan_in /*verilator public_flat_rw*/;
  logic [15:0] scan_out /*verilator public_flat_rw*/;

  // mesh port
  logic                  mesh_rx_linkactivereq /*verilator public_flat_rw*/;
  logic                  mesh_rx_linkactiveack /*verilator public_flat_rw*/;
  logic                  mesh_tx_linkactivereq /*verilator public_flat_rw*/;
  logic                  mesh_tx_linkactiveack /*verilator public_flat_rw*/;
  logic                  mesh_rx_snp_flitv /*verilator public_flat_rw*/;
  logic [SNP_FLIT_W-1:0] mesh_rx_snp_flit /*verilator public_flat_rw*/;
  logic                  mesh_rx_snp_lcrdv /*verilator public_flat_rw*/;
  logic                  mesh_rx_rsp_flitv /*verilator public_flat_rw*/;
  logic [RSP_FLIT_W-1:0] mesh_rx_rsp_flit /*verilator public_flat_rw*/;
  logic                  mesh_rx_rsp_lcrdv /*verilator public_flat_rw*/;
  logic                  mesh_rx_dat_flitv /*verilator public_flat_rw*/;
  logic [DAT_FLIT_W-1:0] mesh_rx_dat_flit /*verilator public_flat_rw*/;
  logic                  mesh_rx_dat_lcrdv /*verilator public_flat_rw*/;
  logic                  mesh_tx_snp_flitv /*verilator public_flat_rw*/;
  logic [SNP_FLIT_W-1:0] mesh_tx_snp_flit /*verilator public_flat_rw*/;
  logic                  mesh_tx_snp_lcrdv /*verilator public_flat_rw*/;
  logic                  mesh_tx_rsp_flitv /*verilator public_flat_rw*/;
  logic [RSP_FLIT_W-1:0] mesh_tx_rsp_flit /*verilator public_flat_rw*/;
  logic                  mesh_tx_rsp_lcrdv /*verilator public_flat_rw*/;
  logic                  mesh_tx_dat_flitv /*verilator public_flat_rw*/;
  logic [DAT_FLIT_W-1:0] mesh_tx_dat_flit /*verilator public_flat_rw*/;
  logic                  mesh_tx_dat_lcrdv /*verilator public_flat_rw*/;

  // adapter port
  logic                 link_tx_valid /*verilator public_flat_rw*/;
  logic [FLIT_BITS-1:0] link_tx_flit /*verilator public_flat_rw*/;
  logic                 link_tx_credit /*verilator public_flat_rw*/;
  logic                 link_tx_active /*verilator public_flat_rw*/;
  logic                 link_rx_valid /*verilator public_flat_rw*/;
  logic [FLIT_BITS-1:0] link_rx_flit /*verilator public_flat_rw*/;
  logic                 link_rx_credit /*verilator public_flat_rw*/;
  logic                 link_rx_active /*verilator public_flat_rw*/;

  // pass-through and ring
  logic [PASS_BITS-1:0] pass_in_data /*verilator public_flat_rw*/;
  logic [PASS_BITS-1:0] pass_out_data /*verilator public_flat_rw*/;
  logic                 ring_in_valid /*verilator public_flat_rw*/;
  logic [7:0]           ring_in_data /*verilator public_flat_rw*/;
  logic                 ring_out_valid /*verilator public_flat_rw*/;
  logic [7:0]           ring_out_data /*verilator public_flat_rw*/;

  gorlitz_sab dut (.*);

  // model and stimulus state
  gorlitz_ref   model;
  bench_random  random;
  config_t      cfg /*verilator public_flat_rw*/;
  longint       core_cycle /*verilator public_flat_rw*/;
  longint       link_cycle /*verilator public_flat_rw*/;
  longint       ring_cycle /*verilator public_flat_rw*/;

  // reset tracking at the pins
  int core_reset_cycles /*verilator public_flat_rw*/;
  int link_reset_cycles /*verilator public_flat_rw*/;
  int ring_reset_cycles /*verilator public_flat_rw*/;
  int core_since_release /*verilator public_flat_rw*/;
  int link_since_release /*verilator public_flat_rw*/;
  int core_reset_link_cycles /*verilator public_flat_rw*/;

  // start clocks after the options are read
  initial begin
    core_clk = 0;
    link_clk = 0;
    ring_clk = 0;
    scan_clk = 0;
    functional_stopped = 0;
    scan_running = 0;
    scan_clocking = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    link_period = 1.0;
    ring_period = 10.0;
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    model = new();
    $display("bench: test %s seed %0d core %.3f ns link %.3f ns ring %.3f ns",
             test_name, seed, core_period, link_period, ring_period);
    // Stopped clocks park high, so that leaving and entering test mode at a high
    // scan_clk makes no edge at the domain roots.
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = functional_stopped ? 1'b1 : ~core_clk;
      end
      forever begin
        #(link_period / 2.0);
        link_clk = functional_stopped ? 1'b1 : ~link_clk;
      end
      forever begin
        #(ring_period / 2.0);
        ring_clk = functional_stopped ? 1'b1 : ~ring_clk;
      end
      forever begin
        #(SCAN_PERIOD / 2.0);
        scan_clk = scan_running ? ~scan_clk : 1'b1;
      end
    join_none
  end

  // -------------------------------------------------------------------------
  // pass-through
  // -------------------------------------------------------------------------

  logic [PASS_BITS-1:0] pass_history [2] /*verilator public_flat_rw*/;
  int                   pass_filled /*verilator public_flat_rw*/;
  longint               pass_checks /*verilator public_flat_rw*/;

  // compare the bus against the value driven two cycles earlier
  function automatic void pass_step();
    logic [PASS_BITS-1:0] value;
    if (pass_filled >= 2) begin
      pass_checks++;
      if (pass_out_data !== pass_history[1]) begin
        bench_fail($sformatf("pass_out_data at core cycle %0d differs from pass_in_data two cycles earlier", core_cycle));
      end
    end
    value = {random.bits256(), random.bits256(), random.bits256()};
    pass_history[1] = pass_history[0];
    pass_history[0] = value;
    pass_in_data = value;
    if (pass_filled < 2) begin
      pass_filled++;
    end
  endfunction

  // -------------------------------------------------------------------------
  // reset tracking
  // -------------------------------------------------------------------------

  function automatic bit core_in_reset();
    return core_reset_cycles >= RESET_GRACE;
  endfunction

  function automatic bit link_in_reset();
    return link_reset_cycles >= RESET_GRACE;
  endfunction

  function automatic void core_reset_track();
    if (!core_rst_n || !por_n) begin
      core_reset_cycles++;
      core_since_release = 0;
    end else begin
      core_reset_cycles = 0;
      core_since_release++;
    end
  endfunction

  // -------------------------------------------------------------------------
  // mesh, the bench as transmitter (homes' snoops, caches' responses)
  // -------------------------------------------------------------------------

  bit        rx_want_run /*verilator public_flat_rw*/;
  logic      rx_req /*verilator public_flat_rw*/;
  int        rx_credits [3] /*verilator public_flat_rw*/;
  int        rx_credit_grants [3] /*verilator public_flat_rw*/;
  int        rx_deactivate_wait /*verilator public_flat_rw*/;
  bit        rx_send_enable [3] /*verilator public_flat_rw*/;
  int        rx_expected_credits /*verilator public_flat_rw*/;

  localparam int HOME_NORMAL    = 0;
  localparam int HOME_DUPLICATE = 1;
  localparam int HOME_FOREIGN   = 2;

  snp_flit_t       home_queue [$];
  longint          home_ready [$];
  int              home_kind [$];
  cache_response_t rsp_queue [$];
  longint          rsp_ready [$];
  cache_response_t dat_queue [$];
  longint          dat_ready [$];
  bit              cache_shuffle /*verilator public_flat_rw*/;

  longint rsp_flits_sent /*verilator public_flat_rw*/;
  longint dat_flits_sent /*verilator public_flat_rw*/;
  longint snp_flits_sent /*verilator public_flat_rw*/;
  real    last_response_time [int];
  bit     measuring /*verilator public_flat_rw*/;
  int     offer_idle /*verilator public_flat_rw*/;
  int     offer_blocked /*verilator public_flat_rw*/;
  int     rx_req_cycles /*verilator public_flat_rw*/;

  function automatic string channel_name(int channel);
    return (channel == SNP) ? "SNP" : (channel == RSP) ? "RSP" : "DAT";
  endfunction

  // pick a ready queue entry, oldest first or shuffled among the first few
  function automatic int pick_ready(ref longint ready [$]);
    int candidates [$];
    for (int i = 0; i < ready.size() && candidates.size() < 6; i++) begin
      if (ready[i] <= core_cycle) begin
        candidates.push_back(i);
        if (!cache_shuffle) begin
          break;
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random.below(candidates.size())];
  endfunction

  int     cut_mode /*verilator public_flat_rw*/;
  int     cut_delay /*verilator public_flat_rw*/;
  longint cut_at /*verilator public_flat_rw*/;

  bit                        snoop_reset_armed /*verilator public_flat_rw*/;
  logic [LINE_ADDR_BITS-1:0] snoop_reset_addr /*verilator public_flat_rw*/;
  longint                    snoop_reset_count /*verilator public_flat_rw*/;
  real                       snoop_reset_sent_ns /*verilator public_flat_rw*/;
  real                       snoop_reset_ns /*verilator public_flat_rw*/;

  localparam int CUT_NONE = 0;
  localparam int CUT_LINK = 1;
  localparam int CUT_CORE = 2;

  function automatic void send_cache_response(cache_response_t r);
    int entry;
    entry = r.is_data ? int'(r.dat.txn_id) : int'(r.rsp.txn_id);
    if (r.unmodelled) begin
      model.expected_protocol_errors++;
    end else if (r.unused_entry) begin
      model.expected_late_flits++;
    end else if (model.busy.exists(entry)) begin
      far_entry f;
      f = model.busy[entry];
      model.cache_response_sent(r, core_cycle);
      if (f.complete) begin
        last_response_time[int'({f.vsnp.epoch, f.vsnp.near_tag})] = $realtime + core_period / 2.0;
        if (cut_mode != CUT_NONE && cut_at < 0 && f.owner_valid) begin
          cut_at = core_cycle + cut_delay;
        end
      end
    end else begin
      model.cache_response_sent(r, core_cycle);
    end
  endfunction

  function automatic void mesh_rx_step();
    logic [2:0] lcrdv;
    bit run;
    lcrdv = {mesh_rx_dat_lcrdv, mesh_rx_rsp_lcrdv, mesh_rx_snp_lcrdv};

    // take credits
    for (int c = 0; c < 3; c++) begin
      if (lcrdv[c]) begin
        if (!mesh_rx_linkactiveack) begin
          bench_fail($sformatf("mesh_rx_%s_lcrdv while mesh_rx_linkactiveack is low", channel_name(c)));
        end
        if (core_in_reset()) begin
          bench_fail($sformatf("mesh_rx_%s_lcrdv granted while the core domain is in reset", channel_name(c)));
        end
        rx_credits[c]++;
        rx_credit_grants[c]++;
        if (rx_credits[c] > MESH_CREDIT_MAX || (rx_expected_credits > 0 && rx_credits[c] > rx_expected_credits)) begin
          bench_fail($sformatf("mesh_rx_%s holds %0d credits", channel_name(c), rx_credits[c]));
        end
      end
    end

    // activation
    if (!por_n) begin
      rx_req = 0;
      for (int c = 0; c < 3; c++) begin
        rx_credits[c] = 0;
      end
    end else if (rx_want_run && !rx_req && !mesh_rx_linkactiveack) begin
      rx_req = 1;
    end else if (!rx_want_run && rx_req) begin
      rx_req = 0;
      rx_deactivate_wait = 0;
    end
    rx_req_cycles = rx_req ? rx_req_cycles + 1 : 0;
    mesh_rx_linkactivereq = rx_req;

    mesh_rx_snp_flitv = 0;
    mesh_rx_rsp_flitv = 0;
    mesh_rx_dat_flitv = 0;
    run = rx_req && mesh_rx_linkactiveack;

    // return every credit in DEACTIVATE
    if (!rx_req && mesh_rx_linkactiveack && por_n) begin
      rx_deactivate_wait++;
      if (rx_credits[SNP] > 0) begin
        snp_flit_t s;
        s = '0;
        s.opcode = SNP_LCRD_RETURN;
        mesh_rx_snp_flit = SNP_FLIT_W'(s);
        mesh_rx_snp_flitv = 1;
        rx_credits[SNP]--;
      end
      if (rx_credits[RSP] > 0) begin
        rsp_flit_t r;
        r = '0;
        r.opcode = RSP_LCRD_RETURN;
        mesh_rx_rsp_flit = RSP_FLIT_W'(r);
        mesh_rx_rsp_flitv = 1;
        rx_credits[RSP]--;
      end
      if (rx_credits[DAT] > 0) begin
        dat_flit_t d;
        d = '0;
        d.opcode = DAT_LCRD_RETURN;
        mesh_rx_dat_flit = DAT_FLIT_W'(d);
        mesh_rx_dat_flitv = 1;
        rx_credits[DAT]--;
      end
      if (rx_deactivate_wait == DEACTIVATE_LIMIT) begin
        bench_fail("mesh_rx_linkactiveack stays high after every credit was returned");
      end
    end

    if (!run) begin
      return;
    end

    // homes' snoops
    if (rx_send_enable[SNP] && rx_credits[SNP] > 0 && home_queue.size() > 0 && home_ready[0] <= core_cycle) begin
      snp_flit_t s;
      int kind;
      s = home_queue.pop_front();
      void'(home_ready.pop_front());
      kind = home_kind.pop_front();
      mesh_rx_snp_flit = SNP_FLIT_W'(s);
      mesh_rx_snp_flitv = 1;
      rx_credits[SNP]--;
      snp_flits_sent++;
      if (kind == HOME_NORMAL) begin
        model.home_snoop_sent(s, core_cycle);
      end else begin
        model.expected_protocol_errors++;
      end
    end

    // caches' responses
    if (rx_send_enable[RSP] && rx_credits[RSP] > 0) begin
      int pick;
      pick = pick_ready(rsp_ready);
      if (pick >= 0) begin
        cache_response_t r;
        r = rsp_queue[pick];
        rsp_queue.delete(pick);
        rsp_ready.delete(pick);
        mesh_rx_rsp_flit = RSP_FLIT_W'(r.rsp);
        mesh_rx_rsp_flitv = 1;
        rx_credits[RSP]--;
        rsp_flits_sent++;
        send_cache_response(r);
      end
    end
    if (rx_send_enable[DAT] && rx_credits[DAT] > 0) begin
      int pick;
      pick = pick_ready(dat_ready);
      if (pick >= 0) begin
        cache_response_t r;
        r = dat_queue[pick];
        dat_queue.delete(pick);
        dat_ready.delete(pick);
        mesh_rx_dat_flit = DAT_FLIT_W'(r.dat);
        mesh_rx_dat_flitv = 1;
        rx_credits[DAT]--;
        dat_flits_sent++;
        send_cache_response(r);
      end
    end

    // count the cycles that offered no response
    if (measuring && !mesh_rx_rsp_flitv && !mesh_rx_dat_flitv) begin
      if (pick_ready(rsp_ready) >= 0 || pick_ready(dat_ready) >= 0) begin
        offer_blocked++;
      end else begin
        offer_idle++;
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // mesh, the bench as receiver (caches' snoops, homes' responses)
  // -------------------------------------------------------------------------

  logic      tx_ack /*verilator public_flat_rw*/;
  int        tx_outstanding [3] /*verilator public_flat_rw*/;
  int        tx_credit_limit [3] /*verilator public_flat_rw*/;
  bit        tx_grant_enable [3] /*verilator public_flat_rw*/;
  int        tx_deactivate_wait /*verilator public_flat_rw*/;
  int        tx_returns [3] /*verilator public_flat_rw*/;
  int        tx_deactivations /*verilator public_flat_rw*/;
  int        tx_activations /*verilator public_flat_rw*/;
  bit        tx_ack_pending /*verilator public_flat_rw*/;

  // cache behaviour
  bit         cache_auto /*verilator public_flat_rw*/;
  int         cache_delay_min /*verilator public_flat_rw*/;
  int         cache_delay_max /*verilator public_flat_rw*/;
  int         cache_data_percent /*verilator public_flat_rw*/;
  int         cache_partial_percent /*verilator public_flat_rw*/;
  bit         cache_dataless /*verilator public_flat_rw*/;
  int         cache_err_percent /*verilator public_flat_rw*/;
  cache_plan  plans [int];
  snp_flit_t  snoops_seen [$];
  bit         cache_one_data /*verilator public_flat_rw*/;
  dat_flit_t  half_sent [int];
  longint     home_poisoned_beats /*verilator public_flat_rw*/;

  longint home_rsp_seen /*verilator public_flat_rw*/;
  longint home_dat_seen /*verilator public_flat_rw*/;
  longint home_resp_err_seen [4] /*verilator public_flat_rw*/;
  longint cresp_resp_err_seen [4] /*verilator public_flat_rw*/;
  longint cache_snoops /*verilator public_flat_rw*/;

  function automatic void cache_take_snoop(snp_flit_t s, far_entry f);
    cache_response_t out [$];
    int entry;
    int target;
    longint ready;
    entry = int'(s.txn_id);
    target = int'(s.tgt_id[TARGET_BITS-1:0]);
    snoops_seen.push_back(s);
    if (!cache_auto || f == null) begin
      return;
    end
    if (!plans.exists(entry) || f.pending == (f.vsnp.mask & ~(TARGETS'(1) << target))) begin
      cache_plan plan;
      plan = new();
      plan.randomize_plan(random, f.vsnp.mask, f.vsnp.rts_valid, int'(f.vsnp.rts_target),
                          cache_data_percent, cache_partial_percent, cache_dataless);
      if (cache_err_percent > 0) begin
        plan.randomize_errors(random, f.vsnp.mask, cache_err_percent);
      end
      if (cache_one_data) begin
        int owner;
        owner = -1;
        for (int t = TARGETS - 1; t >= 0; t--) begin
          if (f.vsnp.mask[t]) begin
            owner = t;
          end
        end
        plan.kind[owner] = PLAN_DATA;
        plan.resp[owner] = RESP_SC;
      end
      plans[entry] = plan;
    end
    plans[entry].responses(s, target, out);
    ready = core_cycle + cache_delay_min + random.below(cache_delay_max - cache_delay_min + 1);
    foreach (out[i]) begin
      if (out[i].is_data) begin
        dat_queue.push_back(out[i]);
        dat_ready.push_back(ready + i);
      end else begin
        rsp_queue.push_back(out[i]);
        rsp_ready.push_back(ready);
      end
    end
  endfunction

  function automatic void mesh_tx_step();
    logic [2:0] flitv;
    flitv = {mesh_tx_dat_flitv, mesh_tx_rsp_flitv, mesh_tx_snp_flitv};

    if (!por_n) begin
      tx_ack = 0;
      for (int c = 0; c < 3; c++) begin
        tx_outstanding[c] = 0;
      end
      mesh_tx_snp_lcrdv = 0;
      mesh_tx_rsp_lcrdv = 0;
      mesh_tx_dat_lcrdv = 0;
      mesh_tx_linkactiveack = 0;
      return;
    end

    // received flits
    for (int c = 0; c < 3; c++) begin
      if (!flitv[c]) begin
        continue;
      end
      if (tx_outstanding[c] <= 0) begin
        bench_fail($sformatf("mesh_tx_%s_flitv without a credit", channel_name(c)));
      end else begin
        tx_outstanding[c]--;
      end
      if (c == SNP) begin
        snp_flit_t s;
        s = snp_flit_t'(mesh_tx_snp_flit);
        if (s.opcode == SNP_LCRD_RETURN) begin
          tx_returns[c]++;
        end else begin
          far_entry f;
          cache_snoops++;
          f = model.cache_snoop_seen(s);
          if (f != null) begin
            order_first_snoop(f);
          end
          cache_take_snoop(s, f);

          // assert core_rst_n in the cycle that shows the first snoop to this address
          if (snoop_reset_armed && s.addr == snoop_reset_addr) begin
            core_rst_n = 0;
            snoop_reset_armed = 0;
            snoop_reset_count = cache_snoops;
            snoop_reset_ns = $realtime;
            $display("bench: core reset at core cycle %0d, at the first snoop to %0h", core_cycle, s.addr);
          end
        end
      end else if (c == RSP) begin
        rsp_flit_t r;
        r = rsp_flit_t'(mesh_tx_rsp_flit);
        if (r.opcode == RSP_LCRD_RETURN) begin
          tx_returns[c]++;
        end else begin
          home_rsp_seen++;
          home_resp_err_seen[r.resp_err]++;
          model.home_rsp_seen(r);
        end
      end else begin
        dat_flit_t d;
        d = dat_flit_t'(mesh_tx_dat_flit);
        if (d.opcode == DAT_LCRD_RETURN) begin
          tx_returns[c]++;
        end else begin
          home_dat_seen++;
          home_resp_err_seen[d.resp_err]++;
          if (d.poison != 0) begin
            home_poisoned_beats++;
          end
          model.home_dat_seen(d);
        end
      end
    end

    // a data response leaves as DataID 00 then 10, with no other response to that home and no
    // deactivation between them
    if (trace && (mesh_tx_dat_flitv || mesh_tx_dat_lcrdv)) begin
      dat_flit_t traced;
      traced = dat_flit_t'(mesh_tx_dat_flit);
      $display("bench: core cycle %0d mesh_tx_dat flitv %0d id %0b op %0d lcrdv %0d credits %0d", core_cycle, mesh_tx_dat_flitv,
               traced.data_id, traced.opcode, mesh_tx_dat_lcrdv, tx_outstanding[DAT]);
    end
    begin
      dat_flit_t d;
      rsp_flit_t r;
      d = dat_flit_t'(mesh_tx_dat_flit);
      r = rsp_flit_t'(mesh_tx_rsp_flit);
      if (mesh_tx_rsp_flitv && r.opcode != RSP_LCRD_RETURN && half_sent.exists(int'(r.tgt_id))) begin
        bench_fail($sformatf("response to home %0h between the two beats of its data response", r.tgt_id));
      end
      if (mesh_tx_dat_flitv && d.opcode != DAT_LCRD_RETURN) begin
        if (d.data_id[1] == 1'b0) begin
          if (half_sent.exists(int'(d.tgt_id))) begin
            bench_fail($sformatf("data response to home %0h starts before the last one ended", d.tgt_id));
          end
          half_sent[int'(d.tgt_id)] = d;
        end else if (!half_sent.exists(int'(d.tgt_id))) begin
          bench_fail($sformatf("data response to home %0h txn %0h starts with DataID 10", d.tgt_id, d.txn_id));
        end else begin
          dat_flit_t first;
          first = half_sent[int'(d.tgt_id)];
          if (d.src_id != first.src_id || d.txn_id != first.txn_id) begin
            bench_fail($sformatf("data response to home %0h: another response between the beats of txn %0h",
                                 d.tgt_id, first.txn_id));
          end
          half_sent.delete(int'(d.tgt_id));
        end
      end
      if (half_sent.size() > 0 && !mesh_tx_linkactivereq) begin
        bench_fail("mesh_tx_linkactivereq lowered between the two beats of a data response");
        half_sent.delete();
      end
    end

    // activation and deactivation
    if (mesh_tx_linkactivereq && !tx_ack) begin
      if (tx_ack_pending) begin
        tx_ack = 1;
        tx_ack_pending = 0;
        tx_activations++;
      end else begin
        tx_ack_pending = 1;
      end
    end else if (!mesh_tx_linkactivereq && tx_ack) begin
      if (tx_outstanding[SNP] == 0 && tx_outstanding[RSP] == 0 && tx_outstanding[DAT] == 0) begin
        tx_ack = 0;
        tx_deactivate_wait = 0;
        tx_deactivations++;
      end else begin
        tx_deactivate_wait++;
        if (tx_deactivate_wait == DEACTIVATE_LIMIT) begin
          bench_fail($sformatf("mesh TX deactivation leaks credits: SNP %0d RSP %0d DAT %0d not returned",
                               tx_outstanding[SNP], tx_outstanding[RSP], tx_outstanding[DAT]));
        end
      end
    end
    mesh_tx_linkactiveack = tx_ack;

    // grant credits in RUN
    mesh_tx_snp_lcrdv = 0;
    mesh_tx_rsp_lcrdv = 0;
    mesh_tx_dat_lcrdv = 0;
    if (mesh_tx_linkactivereq && tx_ack) begin
      for (int c = 0; c < 3; c++) begin
        if (tx_grant_enable[c] && tx_outstanding[c] < tx_credit_limit[c]) begin
          tx_outstanding[c]++;
          case (c)
            SNP: mesh_tx_snp_lcrdv = 1;
            RSP: mesh_tx_rsp_lcrdv = 1;
            default: mesh_tx_dat_lcrdv = 1;
          endcase
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // homes' traffic and reset checks in the core domain
  // -------------------------------------------------------------------------

  int home_percent /*verilator public_flat_rw*/;
  int home_targets_min /*verilator public_flat_rw*/;
  int home_targets_max /*verilator public_flat_rw*/;
  int home_queue_limit /*verilator public_flat_rw*/;
  int home_rts_percent /*verilator public_flat_rw*/;
  bit mesh_must_stay_up /*verilator public_flat_rw*/;
  bit rx_ack_before /*verilator public_flat_rw*/;
  bit por_seen /*verilator public_flat_rw*/;
  bit core_reset_alone /*verilator public_flat_rw*/;
  int tx_stop_cycles /*verilator public_flat_rw*/;
  bit core_armed /*verilator public_flat_rw*/;
  bit link_armed /*verilator public_flat_rw*/;

  function automatic void home_generate();
    logic [LINE_ADDR_BITS-1:0] addr;
    logic [TXN_ID_BITS-1:0] txn;
    int count;
    if (home_percent == 0 || home_queue.size() >= home_queue_limit || !random.chance(home_percent)) begin
      return;
    end
    count = home_targets_min + random.below(home_targets_max - home_targets_min + 1);
    home_transaction(random_mask(count), random.chance(home_rts_percent) ? random.below(TARGETS) : -1,
                     0, random.below(4), addr, txn);
  endfunction

  function automatic void core_reset_monitor();
    bit flits;
    flits = mesh_tx_snp_flitv || mesh_tx_rsp_flitv || mesh_tx_dat_flitv
            || mesh_rx_snp_lcrdv || mesh_rx_rsp_lcrdv || mesh_rx_dat_lcrdv;

    // power-on reset: both mesh directions in STOP
    if (!por_n && core_reset_cycles >= RESET_GRACE) begin
      if (mesh_rx_linkactiveack || mesh_tx_linkactivereq || flits) begin
        bench_fail("mesh port not quiet in STOP during the power-on reset");
      end
    end

    // core reset: no RX activation, TX request lowered
    if (core_in_reset() && por_n) begin
      if (!rx_ack_before && mesh_rx_linkactiveack) begin
        bench_fail("mesh_rx_linkactiveack raised while the core domain is in reset");
      end
      if (core_reset_cycles == 40 && mesh_tx_linkactivereq) begin
        bench_fail("mesh_tx_linkactivereq still high 40 cycles into a core reset");
      end
    end
    rx_ack_before = mesh_rx_linkactiveack;

    // by the third cycle after a core reset alone, both directions requested or acknowledged
    if (!por_n) begin
      core_reset_alone = 0;
    end else if (!core_rst_n) begin
      core_reset_alone = 1;
    end
    if (trace && core_reset_alone && core_since_release > 0 && core_since_release < 12) begin
      $display("bench: core cycle %0d, %0d after the core reset: tx req %0d tx ack %0d rx req %0d rx ack %0d",
               core_cycle, core_since_release, mesh_tx_linkactivereq, mesh_tx_linkactiveack, mesh_rx_linkactivereq,
               mesh_rx_linkactiveack);
    end
    // A deactivation that the reset began may still be returning credits when the reset ends,
    // so the TX request is due three cycles after the later of the two: release and STOP.
    if (!tx_ack && !mesh_tx_linkactivereq) begin
      tx_stop_cycles++;
    end else begin
      tx_stop_cycles = 0;
    end
    if (core_since_release >= 5 && core_since_release < 100 && core_reset_alone && tx_stop_cycles >= 3) begin
      bench_fail("mesh_tx_linkactivereq low in the third cycle after the core reset and STOP");
    end
    if (core_since_release == 5 && core_reset_alone) begin
      if (rx_req && rx_req_cycles >= 3 && !mesh_rx_linkactiveack) begin
        bench_fail("mesh_rx_linkactiveack low in the third cycle after the core reset");
      end
    end

    // domains other than core leave the mesh port alone
    if (mesh_must_stay_up && (!mesh_tx_linkactivereq || !mesh_rx_linkactiveack)) begin
      bench_fail("mesh link left RUN during a reset of another domain");
    end
  endfunction

  // core clock bench process
  function automatic void core_step();
    core_cycle++;

    // reset on cue, a set number of cycles after the last response of a data response
    if (cut_at >= 0 && core_cycle >= cut_at) begin
      $display("bench: %s reset at core cycle %0d, %0d cycles after the last response of a data response",
               (cut_mode == CUT_LINK) ? "link" : "core", core_cycle, cut_delay);
      if (cut_mode == CUT_LINK) begin
        link_rst_n = 0;
      end else begin
        core_rst_n = 0;
      end
      cut_mode = CUT_NONE;
      cut_at = -1;
    end
    core_reset_track();
    pass_step();
    if (!por_n) begin
      por_seen = 1;
    end


    // judge the ports only once the power-on reset has acted
    if (!por_n && core_reset_cycles >= RESET_GRACE) begin
      core_armed = 1;
    end
    if (core_armed) begin
      core_reset_monitor();
      home_generate();
      mesh_tx_step();
      mesh_rx_step();
    end
  endfunction

  always @(negedge core_clk) begin
    core_step();
  end

  // -------------------------------------------------------------------------
  // partner bridge on the adapter port
  // -------------------------------------------------------------------------

  class partner_message;
    int                   kind;
    logic [FLIT_BITS-1:0] flits [$];
    vsnp_flit_t           vsnp;
    cresp_message_t       cresp;
    longint               ready;
    bit                   repeated;
  endclass

  logic   partner_active /*verilator public_flat_rw*/;
  bit     partner_want_active /*verilator public_flat_rw*/;
  bit     link_up /*verilator public_flat_rw*/;
  bit     dut_active_seen /*verilator public_flat_rw*/;
  int     partner_credits /*verilator public_flat_rw*/;
  int     dut_credits /*verilator public_flat_rw*/;
  int     partner_grant_limit /*verilator public_flat_rw*/;
  bit     partner_grant_enable /*verilator public_flat_rw*/;
  int     partner_grant_budget /*verilator public_flat_rw*/;
  bit     partner_send_enable /*verilator public_flat_rw*/;
  int     partner_down_cycles /*verilator public_flat_rw*/;
  int     partner_clear_cycles /*verilator public_flat_rw*/;
  int     link_down_cycles /*verilator public_flat_rw*/;
  bit     expect_reset_flit /*verilator public_flat_rw*/;
  bit     reset_flit_sent /*verilator public_flat_rw*/;
  logic   partner_epoch /*verilator public_flat_rw*/;
  int     link_downs /*verilator public_flat_rw*/;
  int     link_ups /*verilator public_flat_rw*/;

  partner_message partner_queue [$];
  partner_message partner_vsnp_queue [$];
  bit             partner_turn;
  partner_message partner_current;
  int             partner_flit_index /*verilator public_flat_rw*/;
  partner_message answers [$];
  partner_message discarded_answers [$];
  bit             answer_hold /*verilator public_flat_rw*/;
  int             answer_delay_min /*verilator public_flat_rw*/;
  int             answer_delay_max /*verilator public_flat_rw*/;
  int             answer_data_percent /*verilator public_flat_rw*/;
  int             answer_partial_percent /*verilator public_flat_rw*/;
  int             answer_poison_percent /*verilator public_flat_rw*/;
  int             answer_err_percent /*verilator public_flat_rw*/;
  bit             partner_loopback /*verilator public_flat_rw*/;
  bit             answer_lowest_data /*verilator public_flat_rw*/;
  int             first_beat_cuts /*verilator public_flat_rw*/;
  int             corrupt_parity_next /*verilator public_flat_rw*/;
  int             corrupt_parity_sent /*verilator public_flat_rw*/;

  int             partner_free_tags [$];
  int             partner_in_flight /*verilator public_flat_rw*/;
  int             partner_vsnp_percent /*verilator public_flat_rw*/;
  int             partner_vsnp_limit /*verilator public_flat_rw*/;
  int             partner_targets_min /*verilator public_flat_rw*/;
  int             partner_targets_max /*verilator public_flat_rw*/;
  int             partner_rts_percent /*verilator public_flat_rw*/;
  longint         partner_vsnps_sent /*verilator public_flat_rw*/;
  longint         partner_cresps_sent /*verilator public_flat_rw*/;
  logic [LINE_ADDR_BITS-1:0] partner_next_addr /*verilator public_flat_rw*/;

  // receive state for DUT flits
  int             collect_remaining /*verilator public_flat_rw*/;
  cresp_message_t collect;
  longint         dut_vsnps /*verilator public_flat_rw*/;
  longint         dut_cresps /*verilator public_flat_rw*/;
  longint         dut_flits /*verilator public_flat_rw*/;
  int             last_kind /*verilator public_flat_rw*/;
  real            header_time [int];
  int             run_length /*verilator public_flat_rw*/;
  int             run_kind /*verilator public_flat_rw*/;
  int             max_run [8] /*verilator public_flat_rw*/;

  function automatic void partner_reset_state();
    partner_credits = 0;
    dut_credits = 0;
    expect_reset_flit = 1;
    reset_flit_sent = 0;
    collect_remaining = 0;
    partner_current = null;
    partner_flit_index = 0;
    foreach (answers[i]) begin
      discarded_answers.push_back(answers[i]);
    end
    answers.delete();
    partner_queue.delete();
    partner_vsnp_queue.delete();
    partner_free_tags.delete();
    for (int t = 0; t < NEAR_ENTRIES; t++) begin
      partner_free_tags.push_back(t);
    end
    partner_in_flight = 0;
  endfunction

  function automatic void partner_link_down();
    link_downs++;
    $display("bench: link down at link cycle %0d (%0d)%s", link_cycle, link_downs,
             (collect_remaining > 0) ? $sformatf(", %0d flits of a combined response missing", collect_remaining) : "");
    model.link_down();
    partner_epoch = ~partner_epoch;
    partner_reset_state();
    link_down_cycles = 0;
  endfunction

  function automatic partner_message make_vsnp_message(vsnp_flit_t v);
    partner_message p;
    p = new();
    p.kind = LINK_VSNP;
    p.vsnp = v;
    p.repeated = 0;
    p.flits.push_back(FLIT_BITS'(v));
    p.ready = link_cycle;
    return p;
  endfunction

  function automatic partner_message make_cresp_message(cresp_message_t m, longint ready);
    partner_message p;
    p = new();
    p.kind = LINK_CRESP;
    p.cresp = m;
    p.repeated = 0;
    cresp_flits(m, p.flits);
    p.ready = ready;
    return p;
  endfunction

  // a new vector snoop from the partner's homes
  function automatic vsnp_flit_t partner_new_vsnp(int targets_wanted);
    vsnp_flit_t v;
    logic [TARGETS-1:0] mask;
    int tag;
    v = '0;
    tag = partner_free_tags.pop_front();
    mask = '0;
    if (targets_wanted >= TARGETS) begin
      mask = '1;
    end else begin
      while ($countones(mask) < targets_wanted) begin
        mask[random.below(TARGETS)] = 1'b1;
      end
    end
    v.kind = LINK_VSNP;
    v.epoch = partner_epoch;
    v.near_tag = NEAR_TAG_BITS'(tag);
    v.opcode = 5'(1 + random.below(8));
    v.ns = random.below(2);
    partner_next_addr = partner_next_addr + 1 + random.below(4);
    v.addr = partner_next_addr;
    v.mask = mask;
    if (random.chance(partner_rts_percent)) begin
      int pick;
      pick = random.below(TARGETS);
      while (!mask[pick]) begin
        pick = (pick + 1) % TARGETS;
      end
      v.rts_valid = 1;
      v.rts_target = TARGET_BITS'(pick);
    end
    return v;
  endfunction

  function automatic void partner_queue_vsnp(int targets_wanted);
    vsnp_flit_t v;
    v = partner_new_vsnp(targets_wanted);
    partner_in_flight++;
    partner_vsnp_queue.push_back(make_vsnp_message(v));
  endfunction

  // handle one flit from the DUT
  function automatic void partner_receive(logic [FLIT_BITS-1:0] flit);
    logic [2:0] kind;
    dut_flits++;
    if (collect_remaining > 0) begin
      int index;
      index = 3 - collect_remaining;
      if (index < 2) begin
        collect.data[index] = flit;
      end else begin
        collect.tail = data_tail_t'(flit);
      end
      collect_remaining--;
      if (collect_remaining == 0) begin
        partner_cresp_done();
      end
      return;
    end
    kind = flit[FLIT_BITS-1 -: 3];
    if (expect_reset_flit) begin
      if (kind != LINK_RESET_FLIT) begin
        bench_fail($sformatf("first flit after link activation has kind %0d, expected the link-reset flit", kind));
      end
      expect_reset_flit = 0;
      if (kind == LINK_RESET_FLIT) begin
        return;
      end
    end
    if (kind != last_kind) begin
      run_length = 0;
    end
    run_length++;
    last_kind = kind;
    if (run_length > max_run[kind]) begin
      max_run[kind] = run_length;
    end
    case (kind)
      LINK_RESET_FLIT: begin
        bench_fail("second link-reset flit without a link reset");
      end
      LINK_VSNP: begin
        vsnp_flit_t v;
        near_entry e;
        v = vsnp_flit_t'(flit);
        dut_vsnps++;
        e = model.vsnp_seen(v, link_cycle);
        vsnp_seen_hook(v, e);
        if (partner_loopback) begin
          partner_vsnp_queue.push_back(make_vsnp_message(v));
        end else begin
          partner_message p;
          cresp_message_t m;
          m = answer_lowest_data ? lowest_data_answer(v)
                                 : partner_answer(random, v, answer_data_percent, answer_partial_percent, answer_poison_percent,
                                                  answer_err_percent);
          if (corrupt_parity_next > 0 && m.header.has_data) begin
            m.tail.parity[5] = ~m.tail.parity[5];
            corrupt_parity_next--;
            corrupt_parity_sent++;
          end
          p = make_cresp_message(m, link_cycle + answer_delay_min + random.below(answer_delay_max - answer_delay_min + 1));
          answers.push_back(p);
        end
      end
      LINK_CRESP: begin
        collect = '{default: '0};
        collect.header = cresp_flit_t'(flit);
        header_time[int'({collect.header.epoch, collect.header.near_tag})] = $realtime - link_period / 2.0;
        if (collect.header.has_data) begin
          collect_remaining = 3;
        end else begin
          partner_cresp_done();
        end
      end
      default: begin
        bench_fail($sformatf("link_tx flit of kind %0d", kind));
      end
    endcase
  endfunction

  // the lowest target answers with data and every other target with SnpResp I
  function automatic cresp_message_t lowest_data_answer(vsnp_flit_t v);
    far_entry f;
    snp_flit_t s;
    bit owner_done;
    f = new(v);
    owner_done = 0;
    for (int t = 0; t < TARGETS; t++) begin
      if (!v.mask[t]) begin
        continue;
      end
      s = '0;
      s.tgt_id = {2'b00, 5'(t)};
      s.addr = v.addr;
      if (!owner_done) begin
        f.merge(make_beat(s, DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 4'h0, 0));
        f.merge(make_beat(s, DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 4'h0, 0));
        owner_done = 1;
      end else begin
        f.merge(make_rsp(s, RESP_I));
      end
    end
    return f.message();
  endfunction

  function automatic void partner_cresp_done();
    far_entry f;
    dut_cresps++;
    f = model.cresp_seen(collect);
    cresp_seen_hook(collect, f);
    if (partner_loopback) begin
      partner_queue.push_back(make_cresp_message(collect, link_cycle));
    end else if (f != null) begin
      partner_free_tags.push_back(int'(f.vsnp.near_tag));
      partner_in_flight--;
    end
  endfunction

  // Order of the far side's first SNPs against the arrival order of their vector snoops
  // (interface, "Requests that meet", several vector snoops waiting for the fan-out). The
  // link keeps the partner's order, so a vector snoop arrives in the order it is sent.
  // Each vector snoop sent while order_tracking is set waits in order_queue until its
  // first SNP, and its count rises each time one sent after it has its first SNP earlier.
  far_entry order_queue [$];
  int       order_passes [$];
  bit       order_tracking /*verilator public_flat_rw*/;
  int       order_worst /*verilator public_flat_rw*/;
  longint   order_firsts /*verilator public_flat_rw*/;

  function automatic void order_sent(far_entry f);
    if (order_tracking && f.vsnp.mask != '0) begin
      order_queue.push_back(f);
      order_passes.push_back(0);
    end
  endfunction

  function automatic void order_first_snoop(far_entry f);
    int position;
    position = -1;
    foreach (order_queue[i]) begin
      if (order_queue[i] == f) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      return;
    end
    for (int i = 0; i < position; i++) begin
      order_passes[i]++;
    end
    if (order_passes[position] > order_worst) begin
      order_worst = order_passes[position];
    end
    order_firsts++;
    order_queue.delete(position);
    order_passes.delete(position);
  endfunction

  function automatic void order_start();
    order_queue.delete();
    order_passes.delete();
    order_tracking = 1;
    order_worst = 0;
    order_firsts = 0;
  endfunction

  bit   trace /*verilator public_flat_rw*/;
  bit   trace_rise_seen /*verilator public_flat_rw*/;
  int   dut_low_cycles /*verilator public_flat_rw*/;
  logic trace_tx_active /*verilator public_flat_rw*/;
  logic trace_rx_active /*verilator public_flat_rw*/;

  function automatic void partner_step();
    bit up;

    // print activation changes when tracing
    if (trace && (link_tx_active !== trace_tx_active || link_rx_active !== trace_rx_active)) begin
      $display("bench: link cycle %0d link_tx_active %0d link_rx_active %0d", link_cycle, link_tx_active, link_rx_active);
    end
    trace_tx_active = link_tx_active;
    trace_rx_active = link_rx_active;

    // activation
    if (!link_tx_active && dut_active_seen && partner_active && partner_clear_cycles == 0) begin
      partner_clear_cycles = 6;
    end
    dut_active_seen = link_tx_active;
    if (partner_clear_cycles > 0) begin
      partner_clear_cycles--;
      partner_active = 0;
    end else begin
      partner_active = partner_want_active;
    end
    up = link_tx_active && link_rx_active;
    if (link_up && !up) begin
      partner_link_down();
    end
    if (link_tx_active && !trace_rise_seen && dut_low_cycles > 0 && dut_low_cycles < 32) begin
      bench_fail($sformatf("link_tx_active low for only %0d link cycles", dut_low_cycles));
    end
    if (link_tx_active && !trace_rise_seen && core_reset_link_cycles >= RESET_GRACE) begin
      bench_fail($sformatf("link_tx_active rose %0d link cycles into a core reset", core_reset_link_cycles));
    end
    trace_rise_seen = link_tx_active;
    dut_low_cycles = link_tx_active ? 0 : dut_low_cycles + 1;
    if (!link_up && up) begin
      link_ups++;
      $display("bench: link up at link cycle %0d (%0d)", link_cycle, link_ups);
    end
    link_up = up;
    if (!up) begin
      link_down_cycles++;
    end

    // credits from the DUT
    if (link_rx_credit) begin
      if (!link_tx_active) begin
        bench_fail("link_rx_credit while link_tx_active is low");
      end
      if (!up && link_down_cycles > 2) begin
        bench_fail("link_rx_credit while the link is down");
      end
      if (link_in_reset() || core_reset_link_cycles >= 3 * RESET_GRACE) begin
        bench_fail("link_rx_credit while the link or core domain is in reset");
      end
      if (up) begin
        partner_credits++;
        if (partner_credits > FIFO_DEPTH) begin
          bench_fail($sformatf("partner holds %0d link credits, more than the receive FIFO", partner_credits));
        end
      end
    end

    // flits from the DUT
    // The partner starts over as soon as por_n falls, but the link domain enters reset a
    // few cycles later. Flits sent in those cycles belong to no session and are dropped.
    if (link_tx_valid && !por_n && link_reset_cycles < RESET_GRACE) begin
      $display("bench: flit from the DUT dropped in the first link cycles of the power-on reset");
    end else if (link_tx_valid) begin
      if (!link_tx_active) begin
        bench_fail("link_tx_valid while link_tx_active is low");
      end
      if (dut_credits <= 0) begin
        if (up || link_down_cycles > 2) begin
          bench_fail("link_tx_valid without a credit");
        end
      end else begin
        dut_credits--;
      end
      if (up) begin
        partner_receive(link_tx_flit);
      end
    end

    // grant credits to the DUT
    link_tx_credit = 0;
    if (up && partner_grant_enable && dut_credits < partner_grant_limit) begin
      link_tx_credit = 1;
      dut_credits++;
    end else if (up && partner_grant_budget > 0) begin
      link_tx_credit = 1;
      dut_credits++;
      partner_grant_budget--;
    end

    // release answers that are due
    for (int i = 0; i < answers.size(); i++) begin
      if (!answer_hold && answers[i].ready <= link_cycle) begin
        partner_queue.push_back(answers[i]);
        answers.delete(i);
        break;
      end
    end

    // new vector snoops
    if (up && !partner_loopback && partner_vsnp_percent > 0 && partner_free_tags.size() > 0
        && partner_in_flight < partner_vsnp_limit && partner_vsnp_queue.size() < 4 && random.chance(partner_vsnp_percent)) begin
      partner_queue_vsnp(partner_targets_min + random.below(partner_targets_max - partner_targets_min + 1));
    end

    // send flits to the DUT
    link_rx_valid = 0;
    if (up && partner_credits > 0 && partner_send_enable) begin
      if (!reset_flit_sent) begin
        reset_flit_t r;
        if (trace) begin
          $display("bench: link cycle %0d partner sends its link-reset flit", link_cycle);
        end
        r = '0;
        r.kind = LINK_RESET_FLIT;
        r.epoch = partner_epoch;
        link_rx_flit = FLIT_BITS'(r);
        link_rx_valid = 1;
        partner_credits--;
        reset_flit_sent = 1;
      end else begin
        // take turns between vector snoops and combined responses at message boundaries
        if (partner_current == null) begin
          bit cresp_ready;
          bit vsnp_ready;
          cresp_ready = partner_queue.size() > 0 && partner_queue[0].ready <= link_cycle;
          vsnp_ready = partner_vsnp_queue.size() > 0;
          if (cresp_ready && (!vsnp_ready || partner_turn)) begin
            partner_current = partner_queue.pop_front();
            partner_turn = 0;
          end else if (vsnp_ready) begin
            partner_current = partner_vsnp_queue.pop_front();
            partner_turn = 1;
          end
          partner_flit_index = 0;
        end
        if (partner_current != null) begin
          if (partner_flit_index == 0) begin
            if (trace) begin
              $display("bench: link cycle %0d partner sends kind %0d tag %0d epoch %0d", link_cycle, partner_current.kind,
                       partner_current.kind == LINK_VSNP ? partner_current.vsnp.near_tag : partner_current.cresp.header.near_tag,
                       partner_current.kind == LINK_VSNP ? partner_current.vsnp.epoch : partner_current.cresp.header.epoch);
            end
            if (partner_current.kind == LINK_VSNP) begin
              if (snoop_reset_armed && partner_current.vsnp.addr == snoop_reset_addr) begin
                snoop_reset_sent_ns = $realtime;
              end
              order_sent(model.partner_vsnp_sent(partner_current.vsnp));
              partner_vsnps_sent++;
            end else if (partner_current.repeated) begin
              model.expected_protocol_errors++;
              partner_cresps_sent++;
            end else begin
              model.partner_cresp_sent(partner_current.cresp);
              partner_cresps_sent++;
            end
          end
          link_rx_flit = partner_current.flits[partner_flit_index];
          link_rx_valid = 1;
          partner_credits--;
          partner_flit_index++;
          if (partner_flit_index == partner_current.flits.size()) begin
            partner_current = null;
          end
        end
      end
    end
    link_rx_active = partner_active;
  endfunction

  function automatic void link_step();
    link_cycle++;
    if (!link_rst_n || !por_n) begin
      link_reset_cycles++;
      link_since_release = 0;
    end else begin
      link_reset_cycles = 0;
      link_since_release++;
    end
    core_reset_link_cycles = (!core_rst_n || !por_n) ? core_reset_link_cycles + 1 : 0;
    if (!por_n && link_reset_cycles >= RESET_GRACE) begin
      link_armed = 1;
    end

    // no activity while the link side is in reset
    if (link_armed) begin
      if (link_tx_active && (link_reset_cycles >= RESET_GRACE || core_reset_link_cycles >= 3 * RESET_GRACE)) begin
        bench_fail("link_tx_active high while the core or link domain is in reset");
      end
      if (link_tx_valid && link_reset_cycles >= RESET_GRACE) begin
        bench_fail("link_tx_valid while the link domain is in reset");
      end
      partner_step();
    end
  endfunction

  always @(negedge link_clk) begin
    link_step();
  end

  // -------------------------------------------------------------------------
  // hooks for directed checks
  // -------------------------------------------------------------------------

  int vsnps_per_key [int];
  bit capture_key /*verilator public_flat_rw*/;
  int captured_key /*verilator public_flat_rw*/;
  vsnp_flit_t last_vsnp;
  longint last_vsnp_cycle /*verilator public_flat_rw*/;
  longint last_vsnp_core_cycle /*verilator public_flat_rw*/;

  function automatic void vsnp_seen_hook(vsnp_flit_t v, near_entry e);
    int key;
    key = int'({e.home, e.txn});
    if (vsnps_per_key.exists(key)) begin
      vsnps_per_key[key]++;
    end else begin
      vsnps_per_key[key] = 1;
    end
    if (capture_key) begin
      captured_key = key;
      capture_key = 0;
    end
    last_vsnp = v;
    last_vsnp_cycle = link_cycle;
    last_vsnp_core_cycle = core_cycle;
  endfunction

  cresp_message_t last_cresp;
  longint         cresps_seen /*verilator public_flat_rw*/;
  real            latency_ns /*verilator public_flat_rw*/;

  function automatic void cresp_seen_hook(cresp_message_t m, far_entry f);
    int key;
    key = int'({m.header.epoch, m.header.near_tag});
    last_cresp = m;
    cresps_seen++;
    cresp_resp_err_seen[m.header.resp_err]++;
    if (last_response_time.exists(key) && header_time.exists(key)) begin
      latency_ns = header_time[key] - last_response_time[key];
      last_response_time.delete(key);
    end
  endfunction

  // -------------------------------------------------------------------------
  // register ring
  // -------------------------------------------------------------------------

  localparam int RING_IDLE = -1;
  localparam logic [1:0] RING_DONE  = 2'b00;
  localparam logic [1:0] RING_READ  = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;

  int  ring_send_queue [$];
  logic [7:0] ring_received [$];
  int  ring_bytes_in /*verilator public_flat_rw*/;
  int  ring_bytes_out /*verilator public_flat_rw*/;

  // drive one byte or an idle cycle per ring cycle, collect what comes out
  function automatic void ring_step();
    ring_cycle++;
    ring_reset_cycles = (!ring_rst_n || !por_n) ? ring_reset_cycles + 1 : 0;
    if (trace && (ring_in_valid || ring_out_valid || !ring_rst_n)) begin
      $display("bench: ring cycle %0d rst %0d in %0d %02h out %0d %02h", ring_cycle, ring_rst_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    end
    if (ring_out_valid) begin
      ring_received.push_back(ring_out_data);
      ring_bytes_out++;
    end
    ring_in_valid = 0;
    if (ring_send_queue.size() > 0) begin
      int item;
      item = ring_send_queue.pop_front();
      if (item != RING_IDLE) begin
        ring_in_valid = 1;
        ring_in_data = 8'(item);
        ring_bytes_in++;
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_step();
  end

  // In test mode every domain runs on scan_clk, and so does the bench.
  always @(negedge scan_clk) begin
    if (scan_clocking) begin
      core_step();
      link_step();
      ring_step();
    end
  end

  function automatic void ring_queue_packet(logic [1:0] op, logic [5:0] hop, logic [7:0] address, logic [31:0] data);
    ring_send_queue.push_back(int'({op, hop}));
    ring_send_queue.push_back(int'(address));
    for (int i = 0; i < 4; i++) begin
      ring_send_queue.push_back(int'(data[8*i +: 8]));
    end
    ring_send_queue.push_back(RING_IDLE);
  endfunction

  // -------------------------------------------------------------------------
  // test procedures
  // -------------------------------------------------------------------------

  logic [LINE_ADDR_BITS-1:0] home_next_addr /*verilator public_flat_rw*/;
  int                        home_next_txn /*verilator public_flat_rw*/;
  logic [NODE_ID_BITS-1:0]   homes [4] = '{7'h60, 7'h61, 7'h66, 7'h7A};

  // queue the per-target snoops of one home transaction
  function automatic void home_transaction(logic [TARGETS-1:0] mask, int rts_target, int gap, int home_index,
                                           ref logic [LINE_ADDR_BITS-1:0] addr_out, ref logic [TXN_ID_BITS-1:0] txn_out);
    snp_flit_t s;
    longint ready;
    home_next_addr = home_next_addr + 1 + random.below(3);
    home_next_txn = (home_next_txn + 1) % 4096;
    s = '0;
    s.src_id = homes[home_index % 4];
    s.txn_id = TXN_ID_BITS'(home_next_txn);
    s.opcode = 5'(1 + random.below(8));
    s.addr = home_next_addr;
    s.ns = random.below(2);
    ready = core_cycle;
    for (int t = 0; t < TARGETS; t++) begin
      if (mask[t]) begin
        s.tgt_id = far_target_node(cfg, t);
        s.ret_to_src = (t == rts_target);
        home_queue.push_back(s);
        home_ready.push_back(ready);
        home_kind.push_back(HOME_NORMAL);
        ready += gap;
      end
    end
    addr_out = s.addr;
    txn_out = s.txn_id;
  endfunction

  function automatic logic [TARGETS-1:0] random_mask(int count);
    logic [TARGETS-1:0] mask;
    mask = '0;
    if (count >= TARGETS) begin
      return '1;
    end
    while ($countones(mask) < count) begin
      mask[random.below(TARGETS)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic config_t reset_config();
    config_t value;
    value = '0;
    value.bridge_enable = 1;
    value.link_enable = 1;
    value.merge_enable = 1;
    value.merge_timeout = 8'h20;
    return value;
  endfunction

  function automatic void bench_defaults();
    // clear the pin-side state, which a netlist simulation fills at random
    bench_start();
    core_cycle = 0;
    link_cycle = 0;
    ring_cycle = 0;
    core_reset_cycles = 0;
    link_reset_cycles = 0;
    ring_reset_cycles = 0;
    core_since_release = 0;
    link_since_release = 0;
    core_reset_link_cycles = 0;
    pass_filled = 0;
    pass_checks = 0;
    rx_req = 0;
    rx_req_cycles = 0;
    rx_deactivate_wait = 0;
    rx_ack_before = 0;
    tx_ack = 0;
    tx_ack_pending = 0;
    tx_deactivate_wait = 0;
    tx_deactivations = 0;
    tx_activations = 0;
    for (int c = 0; c < 3; c++) begin
      rx_credits[c] = 0;
      rx_credit_grants[c] = 0;
      tx_outstanding[c] = 0;
      tx_returns[c] = 0;
    end
    por_seen = 0;
    core_reset_alone = 0;
    core_armed = 0;
    link_armed = 0;
    half_sent.delete();
    measuring = 0;
    offer_idle = 0;
    offer_blocked = 0;
    rsp_flits_sent = 0;
    dat_flits_sent = 0;
    snp_flits_sent = 0;
    home_rsp_seen = 0;
    home_dat_seen = 0;
    for (int i = 0; i < 4; i++) begin
      home_resp_err_seen[i] = 0;
      cresp_resp_err_seen[i] = 0;
    end
    home_poisoned_beats = 0;
    cache_snoops = 0;
    partner_active = 0;
    link_up = 0;
    dut_active_seen = 0;
    partner_clear_cycles = 0;
    link_down_cycles = 0;
    partner_epoch = 0;
    partner_turn = 0;
    link_downs = 0;
    link_ups = 0;
    dut_vsnps = 0;
    dut_cresps = 0;
    dut_flits = 0;
    cresps_seen = 0;
    partner_vsnps_sent = 0;
    partner_cresps_sent = 0;
    corrupt_parity_next = 0;
    corrupt_parity_sent = 0;
    last_kind = 0;
    run_length = 0;
    for (int k = 0; k < 8; k++) begin
      max_run[k] = 0;
    end
    capture_key = 0;
    captured_key = 0;
    last_vsnp_core_cycle = 0;
    latency_ns = 0.0;
    ring_bytes_in = 0;
    ring_bytes_out = 0;
    trace_tx_active = 0;
    trace_rise_seen = 0;
    dut_low_cycles = 0;
    trace_rx_active = 0;
    cfg = reset_config();
    model.cfg = cfg;
    rx_want_run = 0;
    rx_expected_credits = MESH_CREDITS;
    for (int c = 0; c < 3; c++) begin
      rx_send_enable[c] = 1;
      tx_credit_limit[c] = 8;
      tx_grant_enable[c] = 1;
    end
    cache_auto = 1;
    cache_delay_min = 1;
    cache_delay_max = 24;
    cache_data_percent = 30;
    cache_partial_percent = 4;
    cache_dataless = 0;
    cache_err_percent = 0;
    cache_shuffle = 1;
    cache_one_data = 0;
    partner_want_active = 0;
    partner_grant_limit = FIFO_DEPTH;
    partner_grant_enable = 1;
    partner_grant_budget = 0;
    cut_mode = CUT_NONE;
    cut_delay = 0;
    cut_at = -1;
    snoop_reset_armed = 0;
    snoop_reset_addr = '0;
    snoop_reset_count = 0;
    snoop_reset_sent_ns = 0.0;
    snoop_reset_ns = 0.0;
    partner_send_enable = 1;
    answer_hold = 0;
    answer_delay_min = 4;
    answer_delay_max = 60;
    answer_data_percent = 30;
    answer_partial_percent = 4;
    answer_poison_percent = 5;
    answer_err_percent = 0;
    partner_loopback = 0;
    answer_lowest_data = 0;
    partner_vsnp_percent = 0;
    partner_vsnp_limit = 200;
    partner_targets_min = 1;
    partner_targets_max = 4;
    partner_rts_percent = 20;
    partner_next_addr = {6'h2A, 40'h0};
    home_next_addr = {6'h15, 40'h0};
    home_next_txn = 0;
    home_percent = 0;
    home_targets_min = 1;
    home_targets_max = 4;
    home_queue_limit = 8;
    home_rts_percent = 20;
    mesh_must_stay_up = 0;
    partner_reset_state();
  endfunction

  // forget every transaction, as the mesh and the partner do at a power-on reset of the bridge
  function automatic void bench_power_reset();
    model = new();
    model.cfg = cfg;
    home_queue.delete();
    home_ready.delete();
    home_kind.delete();
    rsp_queue.delete();
    rsp_ready.delete();
    dat_queue.delete();
    dat_ready.delete();
    plans.delete();
    snoops_seen.delete();
    last_response_time.delete();
    header_time.delete();
    vsnps_per_key.delete();
    half_sent.delete();
    rx_req = 0;
    tx_ack = 0;
    tx_ack_pending = 0;
    for (int c = 0; c < 3; c++) begin
      rx_credits[c] = 0;
      tx_outstanding[c] = 0;
    end
    discarded_answers.delete();
    partner_reset_state();
    partner_epoch = 0;
  endfunction

  // take the epoch afresh after link resets that no vector snoop of the bridge separated,
  // because the model sees only one toggle across them
  function automatic void forget_epoch();
    model.epoch_known = 0;
    model.epoch_must_change = 0;
  endfunction

  function automatic bit bench_idle();
    return model.open_home_targets() == 0 && model.busy.size() == 0 && model.expect_cresp.size() == 0
           && home_queue.size() == 0 && rsp_queue.size() == 0 && dat_queue.size() == 0
           && answers.size() == 0 && partner_queue.size() == 0 && partner_vsnp_queue.size() == 0 && partner_current == null
           && partner_in_flight == 0;
  endfunction

  // counters as predicted by the model
  int base_protocol_errors /*verilator public_flat_rw*/;
  int base_old_epoch_drops /*verilator public_flat_rw*/;
  int base_late_responses /*verilator public_flat_rw*/;
  int base_datacheck_errors /*verilator public_flat_rw*/;
  int base_link_resets /*verilator public_flat_rw*/;

  function automatic cache_response_t make_rsp(snp_flit_t s, logic [2:0] resp);
    cache_response_t r;
    r = '{default: '0};
    r.rsp.tgt_id = s.src_id;
    r.rsp.src_id = s.tgt_id;
    r.rsp.txn_id = s.txn_id;
    r.rsp.opcode = RSP_SNP_RESP;
    r.rsp.resp = resp;
    return r;
  endfunction

  function automatic cache_response_t make_beat(snp_flit_t s, logic [3:0] opcode, logic [2:0] resp, int half,
                                                logic [31:0] be, logic [3:0] poison, bit bad_check);
    cache_response_t r;
    r = '{default: '0};
    r.is_data = 1;
    r.dat.tgt_id = s.src_id;
    r.dat.src_id = s.tgt_id;
    r.dat.txn_id = s.txn_id;
    r.dat.opcode = opcode;
    r.dat.resp = resp;
    r.dat.data_id = half_data_id(half);
    r.dat.be = be;
    r.dat.data = line_half(s.addr, half);
    r.dat.data_check = data_check_256(r.dat.data);
    if (bad_check) begin
      r.dat.data_check[7] = ~r.dat.data_check[7];
    end
    r.dat.poison = poison;
    return r;
  endfunction

  function automatic cache_response_t with_resp_err(cache_response_t r, logic [1:0] resp_err);
    if (r.is_data) begin
      r.dat.resp_err = resp_err;
    end else begin
      r.rsp.resp_err = resp_err;
    end
    return r;
  endfunction

  // -------------------------------------------------------------------------
  // workload: throughput and latency
  // -------------------------------------------------------------------------

  // -------------------------------------------------------------------------
  // merge window pipeline
  // -------------------------------------------------------------------------

  function automatic int key_of(logic [NODE_ID_BITS-1:0] home, logic [TXN_ID_BITS-1:0] txn);
    return int'({home, txn});
  endfunction

  // -------------------------------------------------------------------------
  // combiner data cases
  // -------------------------------------------------------------------------

  // -------------------------------------------------------------------------
  // both directions loaded
  // -------------------------------------------------------------------------

  // -------------------------------------------------------------------------
  // resets
  // -------------------------------------------------------------------------

  // -------------------------------------------------------------------------
  // DataCheck errors end to end, with the partner looping flits back
  // -------------------------------------------------------------------------

  // -------------------------------------------------------------------------
  // power-on reset and registers
  // -------------------------------------------------------------------------

  // -------------------------------------------------------------------------
  // random traffic
  // -------------------------------------------------------------------------

  // -------------------------------------------------------------------------
  // test sequences
  // -------------------------------------------------------------------------

  // Test steps are class methods so that each is compiled once instead of being
  // expanded into the main process at every call.
  class bench_sequence;

    task ring_cycles(int count);
      repeat (count) begin
        if (scan_clocking) begin
          @(posedge scan_clk);
        end else begin
          @(posedge ring_clk);
        end
      end
      #0.05;
    endtask

    // one packet through the node, returning the six bytes that come out
    task ring_packet(logic [1:0] op, logic [5:0] hop, logic [7:0] address, logic [31:0] data,
                               output logic [7:0] reply [6]);
      int waited;
      while (ring_send_queue.size() > 0) begin
        ring_cycles(1);
      end
      ring_received.delete();
      ring_queue_packet(op, hop, address, data);
      waited = 0;
      while (ring_received.size() < 6 && waited < 40) begin
        ring_cycles(1);
        waited++;
      end
      if (ring_received.size() < 6) begin
        bench_fail($sformatf("ring packet to address %02h: %0d bytes came back", address, ring_received.size()));
        for (int i = 0; i < 6; i++) begin
          reply[i] = 0;
        end
        return;
      end
      for (int i = 0; i < 6; i++) begin
        reply[i] = ring_received[i];
      end
    endtask

    task ring_read(logic [7:0] address, output logic [31:0] value);
      logic [7:0] reply [6];
      ring_packet(RING_READ, 6'd0, address, 32'h0, reply);
      bench_check(reply[0] == 8'h00 && reply[1] == address,
                  $sformatf("ring read of %02h came back with byte 0 %02h byte 1 %02h", address, reply[0], reply[1]));
      value = {reply[5], reply[4], reply[3], reply[2]};
    endtask

    task ring_write(logic [7:0] address, logic [31:0] value);
      logic [7:0] reply [6];
      ring_packet(RING_WRITE, 6'd0, address, value, reply);
      bench_check(reply[0] == 8'h00 && reply[1] == address && {reply[5], reply[4], reply[3], reply[2]} == value,
                  $sformatf("ring write of %08h to %02h came back as %02h %02h %02h%02h%02h%02h",
                            value, address, reply[0], reply[1], reply[5], reply[4], reply[3], reply[2]));
    endtask

    task expect_register(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      ring_read(address, value);
      bench_check(value == expected, $sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
    endtask

    // test steps act just after a rising edge, so the bench processes see them at the next falling edge
    task core_cycles(int count);
      repeat (count) begin
        if (scan_clocking) begin
          @(posedge scan_clk);
        end else begin
          @(posedge core_clk);
        end
      end
      #0.05;
    endtask

    task link_cycles(int count);
      repeat (count) begin
        if (scan_clocking) begin
          @(posedge scan_clk);
        end else begin
          @(posedge link_clk);
        end
      end
      #0.05;
    endtask

    // drive every input to a defined level and hold the power-on reset
    task power_on_reset(int ring_cycles_low);
      por_n = 0;
      core_rst_n = 1;
      link_rst_n = 1;
      ring_rst_n = 1;
      test_mode = 0;
      scan_en = 0;
      scan_in = '0;
      ring_in_valid = 0;
      ring_in_data = '0;
      link_rx_valid = 0;
      link_rx_flit = '0;
      link_rx_active = 0;
      link_tx_credit = 0;
      mesh_rx_snp_flitv = 0;
      mesh_rx_rsp_flitv = 0;
      mesh_rx_dat_flitv = 0;
      mesh_rx_snp_flit = '0;
      mesh_rx_rsp_flit = '0;
      mesh_rx_dat_flit = '0;
      mesh_rx_linkactivereq = 0;
      mesh_tx_linkactiveack = 0;
      mesh_tx_snp_lcrdv = 0;
      mesh_tx_rsp_lcrdv = 0;
      mesh_tx_dat_lcrdv = 0;
      repeat (ring_cycles_low) @(negedge ring_clk);
      @(posedge ring_clk);
      #0.05;
      por_n = 1;

      // the ring node takes packets from the second ring edge after the reset
      ring_cycles(3);
    endtask

    // wait for the mesh links and the adapter link to come up
    task bring_up(string where);
      int waited;
      rx_want_run = 1;
      partner_want_active = 1;
      waited = 0;
      while (!(rx_req && mesh_rx_linkactiveack && tx_ack && mesh_tx_linkactivereq && link_up && !expect_reset_flit
               && rx_credits[SNP] == rx_expected_credits)) begin
        core_cycles(1);
        waited++;
        if (waited == 4000) begin
          bench_fail($sformatf("%s: links not up: rx ack %0d tx req %0d tx ack %0d link up %0d reset flit seen %0d credits %0d/%0d/%0d",
                               where, mesh_rx_linkactiveack, mesh_tx_linkactivereq, tx_ack, link_up, !expect_reset_flit,
                               rx_credits[SNP], rx_credits[RSP], rx_credits[DAT]));
          end_run();
        end
      end
      $display("bench: %s: links up after %0d core cycles", where, waited);
    endtask

    // write the configuration and wait until every copy has it
    task configure(logic [7:0] timeout, logic [2:0] ctrl);
      logic [31:0] node_ids;
      config_t next;
      next = cfg;
      next.bridge_enable = ctrl[0];
      next.link_enable = ctrl[1];
      next.merge_enable = ctrl[2];
      next.merge_timeout = timeout;
      next.bridge_node_id = 7'h11;
      next.far_quadrant = 2'd2;
      next.local_quadrant = 2'd1;
      node_ids = {20'h0, next.far_quadrant, next.local_quadrant, 1'b0, next.bridge_node_id};
      ring_write(SPEC_REG_CTRL, {29'h0, ctrl});
      ring_write(SPEC_REG_MERGE_TIMEOUT, {24'h0, timeout});
      ring_write(SPEC_REG_NODE_IDS, node_ids);
      cfg = next;
      model.cfg = cfg;
      wait_config("configure");
    endtask

    // the copies hold the configuration within 8 ring cycles and the snapshot is 10 cycles old at most
    task wait_config(string where);
      logic [7:0] expected;
      expected = config_crc(cfg);
      ring_cycles(20);
      expect_register(SPEC_REG_CRC_RING, {24'h0, expected}, where);
      expect_register(SPEC_REG_CRC_CORE, {24'h0, expected}, where);
      expect_register(SPEC_REG_CRC_LINK, {24'h0, expected}, where);
    endtask

    // let all traffic finish and check that nothing is left open
    task drain(string where, int limit);
      int waited;
      waited = 0;
      while (!bench_idle() && waited < limit) begin
        core_cycles(10);
        waited += 10;
      end
      if (!bench_idle()) begin
        bench_fail($sformatf("%s: traffic did not drain: %0d home targets open, %0d combiner entries busy, %0d combined responses due, %0d vector snoops in flight, %0d answers held",
                             where, model.open_home_targets(), model.busy.size(), model.expect_cresp.size(),
                             partner_in_flight, answers.size()));
        model.report_open_targets(6);
        model.report_far(6);
        end_run();
      end
      core_cycles(40);
      model.forget_answered();
    endtask

    // idle credit counts on both sides of both ports
    task check_credit_balance(string where);
      core_cycles(80);
      for (int c = 0; c < 3; c++) begin
        bench_check(rx_credits[c] == rx_expected_credits,
                    $sformatf("%s: mesh holds %0d %s credits of the bridge when idle, expected %0d",
                              where, rx_credits[c], channel_name(c), rx_expected_credits));
      end
      bench_check(partner_credits == FIFO_DEPTH,
                  $sformatf("%s: partner holds %0d link credits when idle, expected %0d", where, partner_credits, FIFO_DEPTH));
      bench_check(dut_credits == partner_grant_limit,
                  $sformatf("%s: bridge holds %0d link credits when idle, expected %0d", where, dut_credits, partner_grant_limit));
    endtask

    task counters_baseline();
      logic [31:0] value;
      ring_cycles(12);
      ring_read(SPEC_REG_PROTOCOL_ERRORS, value);
      base_protocol_errors = int'(value) - model.expected_protocol_errors;
      ring_read(SPEC_REG_OLD_EPOCH_DROPS, value);
      base_old_epoch_drops = int'(value) - model.expected_old_epoch_drops;
      ring_read(SPEC_REG_LATE_RESPONSES, value);
      base_late_responses = int'(value) - model.expected_late_flits;
      ring_read(SPEC_REG_DATACHECK_ERRORS, value);
      base_datacheck_errors = int'(value) - model.expected_datacheck_errors;
      ring_read(SPEC_REG_LINK_RESETS, value);
      base_link_resets = int'(value) - link_downs;
    endtask

    // without exact, events near a reset whose count depends on internal timing are not compared
    task check_counters(string where, bit exact);
      ring_cycles(12);
      expect_register(SPEC_REG_PROTOCOL_ERRORS, 32'(base_protocol_errors + model.expected_protocol_errors), {where, " PROTOCOL_ERRORS"});
      if (exact) begin
        expect_register(SPEC_REG_OLD_EPOCH_DROPS, 32'(base_old_epoch_drops + model.expected_old_epoch_drops), {where, " OLD_EPOCH_DROPS"});
        expect_register(SPEC_REG_LATE_RESPONSES, 32'(base_late_responses + model.expected_late_flits), {where, " LATE_RESPONSES"});
      end
      expect_register(SPEC_REG_DATACHECK_ERRORS, 32'(base_datacheck_errors + model.expected_datacheck_errors), {where, " DATACHECK_ERRORS"});
      // combined responses sent with a flipped d2 parity bit are counted on receipt
      expect_register(SPEC_REG_PARITY_ERRORS, 32'(corrupt_parity_sent), {where, " PARITY_ERRORS"});
      expect_register(SPEC_REG_LINK_RESETS, 32'(base_link_resets + link_downs), {where, " LINK_RESETS"});
    endtask

    // a vector snoop from the partner with a chosen mask, and its per-cache snoops
    task partner_vsnp_and_snoops(logic [TARGETS-1:0] mask, int rts_target, output vsnp_flit_t v,
                                           output snp_flit_t snoops [TARGETS]);
      int waited;
      int found;
      snoops_seen.delete();
      v = partner_new_vsnp(1);
      v.mask = mask;
      v.rts_valid = (rts_target >= 0);
      v.rts_target = (rts_target >= 0) ? TARGET_BITS'(rts_target) : '0;
      partner_in_flight++;
      partner_vsnp_queue.push_back(make_vsnp_message(v));
      waited = 0;
      found = 0;
      while (found < $countones(mask) && waited < 3000) begin
        core_cycles(1);
        waited++;
        found = 0;
        foreach (snoops_seen[i]) begin
          if (snoops_seen[i].addr == v.addr) begin
            snoops[int'(snoops_seen[i].tgt_id[TARGET_BITS-1:0])] = snoops_seen[i];
            found++;
          end
        end
      end
      bench_check(found == $countones(mask),
                  $sformatf("vector snoop tag %0d mask %08h gave %0d cache snoops", v.near_tag, mask, found));
    endtask

    // send responses in exactly this order at the pins, a few cycles apart
    task send_in_order(cache_response_t list [$], int spacing);
      longint ready;
      ready = core_cycle + 1;
      foreach (list[i]) begin
        if (list[i].is_data) begin
          dat_queue.push_back(list[i]);
          dat_ready.push_back(ready);
        end else begin
          rsp_queue.push_back(list[i]);
          rsp_ready.push_back(ready);
        end
        ready += spacing;
      end
      while (rsp_queue.size() > 0 || dat_queue.size() > 0) begin
        core_cycles(1);
      end
    endtask

    task wait_cresp(int tag, string what);
      int waited;
      waited = 0;
      while (!(cresps_seen > 0 && int'(last_cresp.header.near_tag) == tag) && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      bench_check(waited < 2000, $sformatf("%s: no combined response for tag %0d", what, tag));
    endtask

    task wait_link_up(string where, int limit);
      int waited;
      waited = 0;
      while (!(link_up && !expect_reset_flit) && waited < limit) begin
        core_cycles(1);
        waited++;
      end
      bench_check(link_up && !expect_reset_flit, $sformatf("%s: link not up again after %0d core cycles", where, waited));
    endtask

    task traffic(int cycles);
      core_cycles(cycles);
    endtask

    task stop_traffic();
      home_percent = 0;
      partner_vsnp_percent = 0;
    endtask

    task measure_rate(int targets, bit one_data, output int rate);
      longint start;
      cache_auto = 1;
      cache_shuffle = 0;
      cache_delay_min = 0;
      cache_delay_max = 0;
      cache_dataless = 1;
      cache_one_data = one_data;
      partner_targets_min = targets;
      partner_targets_max = targets;
      partner_rts_percent = 0;
      partner_vsnp_limit = 250;
      answer_hold = 0;
      partner_vsnp_percent = 100;
      core_cycles(400);

      // pause SNP credits once, so that vector snoops wait in the far tracker when the window opens
      tx_grant_enable[SNP] = 0;
      core_cycles(16);
      tx_grant_enable[SNP] = 1;
      core_cycles(384);
      start = rsp_flits_sent + dat_flits_sent;
      offer_idle = 0;
      offer_blocked = 0;
      measuring = 1;
      core_cycles(1000);
      measuring = 0;
      rate = int'(rsp_flits_sent + dat_flits_sent - start);
      partner_vsnp_percent = 0;
      if (one_data) begin
        $display("bench: %0d targets per vector snoop, one data responder: %0d responses merged in 1000 cycles (%0d cycles without an offer, %0d offered but not taken)",
                 targets, rate, offer_idle, offer_blocked);
      end else begin
        $display("bench: %0d targets per vector snoop: %0d responses merged in 1000 cycles (%0d cycles without an offer, %0d offered but not taken)",
                 targets, rate, offer_idle, offer_blocked);
      end
      drain("workload rate", 12000);
      cache_one_data = 0;
      cache_dataless = 0;
    endtask

    // The transmit FIFO write is not visible at the ports. The header is timed at the link_tx pins,
    // and the smallest crossing that the FIFO allows is taken off: the write pointer passes two
    // synchronizer flops on link_clk, so the flit cannot leave before the second link edge after
    // the write, more than one link period after it. The result is an upper bound on the
    // write-enable cycle, tightened by repeating the measurement at many clock phases.
    task measure_latency(bit with_data, output int bound, output real best_ns, output real worst_ns);
      vsnp_flit_t v;
      snp_flit_t snoops [TARGETS];
      logic [TARGETS-1:0] mask;
      cache_response_t first [$];
      cache_response_t last [$];
      real crossing_ns;
      int cycles;
      crossing_ns = link_period;
      bound = 1000;
      best_ns = 1.0e9;
      worst_ns = 0.0;
      cache_auto = 0;
      cache_shuffle = 0;
      for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
        mask = '0;
        mask[4] = 1'b1;
        mask[19] = 1'b1;
        snoops_seen.delete();
        partner_vsnp_and_snoops(mask, -1, v, snoops);
        first.delete();
        last.delete();
        first.push_back(make_rsp(snoops[4], RESP_SC));
        send_in_order(first, 1);
        core_cycles(30 + random.below(7));
        latency_ns = -1.0;
        if (with_data) begin
          last.push_back(make_beat(snoops[19], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 4'h0, 0));
          last.push_back(make_beat(snoops[19], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 4'h0, 0));
        end else begin
          last.push_back(make_rsp(snoops[19], RESP_I));
        end
        send_in_order(last, 1);
        wait_cresp(int'(v.near_tag), "latency");
        link_cycles(4);
        if (latency_ns < 0.0) begin
          bench_fail("latency: combined response not timed");
        end else begin
          cycles = int'($floor((latency_ns - crossing_ns) / core_period - 0.0001));
          if (cycles < bound) begin
            bound = cycles;
          end
          if (latency_ns < best_ns) begin
            best_ns = latency_ns;
          end
          if (latency_ns > worst_ns) begin
            worst_ns = latency_ns;
          end
        end
        core_cycles(20 + random.below(11));
      end
      cache_auto = 1;
      cache_shuffle = 1;
    endtask

    task test_workload();
      int targets [3] = '{1, 2, 32};
      int rate [3];
      int figure_rate;
      int bound_dataless;
      int bound_data;
      real ns_dataless;
      real ns_data;
      real worst_dataless;
      real worst_data;
      configure(8'h10, 3'b111);
      counters_baseline();
      for (int i = 0; i < 3; i++) begin
        measure_rate(targets[i], targets[i] == 32, rate[i]);
      end
      figure_rate = rate[0];
      for (int i = 1; i < 3; i++) begin
        if (rate[i] < figure_rate) begin
          figure_rate = rate[i];
        end
      end
      $display("bench: combiner rate at 1 target %0d, at 2 targets %0d, at 32 targets %0d", rate[0], rate[1], rate[2]);
      $display("FIGURE combiner_rsp_per_kcycle %0d", figure_rate);
      for (int i = 0; i < 3; i++) begin
        bench_check(rate[i] >= 1000, $sformatf("workload: %0d responses merged per 1000 cycles at %0d targets, expected 1000",
                                               rate[i], targets[i]));
      end

      measure_latency(0, bound_dataless, ns_dataless, worst_dataless);
      measure_latency(1, bound_data, ns_data, worst_data);
      $display("bench: latency pins to link_tx dataless %.3f ns, data %.3f ns; at most %0d and %0d cycles to the FIFO write (upper bound)",
               ns_dataless, ns_data, bound_dataless, bound_data);

      // The same 12 measurements from the start of the core cycle in which the last response is
      // at the mesh pins to the start of the link cycle in which the header is on link_tx_flit.
      $display("bench: latency at the ports dataless %.3f to %.3f ns, data %.3f to %.3f ns",
               ns_dataless + core_period, worst_dataless + core_period, ns_data + core_period, worst_data + core_period);
      $display("bench: latency at the ports less one link cycle dataless %.2f to %.2f, data %.2f to %.2f core cycles",
               (ns_dataless + core_period - link_period) / core_period, (worst_dataless + core_period - link_period) / core_period,
               (ns_data + core_period - link_period) / core_period, (worst_data + core_period - link_period) / core_period);
      $display("FIGURE combiner_latency_cycles %0d", (bound_data > bound_dataless) ? bound_data : bound_dataless);

      // mixed traffic for the power activity
      home_percent = 25;
      home_targets_min = 1;
      home_targets_max = 8;
      partner_vsnp_percent = 30;
      partner_targets_min = 1;
      partner_targets_max = 8;
      traffic(3000);
      stop_traffic();
      drain("workload mixed", 12000);
      check_credit_balance("workload");
      check_counters("workload", 1);

      // Measure one data responder at 1 and 2 targets. Each entry then writes 4 flits into
      // the transmit FIFO for T + 1 merges, so the FIFO write port allows (T + 1) / 4 merges
      // per cycle. The bounds leave 2% for the start of the window.
      measure_rate(1, 1, rate[0]);
      measure_rate(2, 1, rate[1]);
      $display("bench: combiner rate with data at 1 target %0d, at 2 targets %0d", rate[0], rate[1]);
      bench_check(rate[0] >= 490, $sformatf("workload: %0d responses per 1000 cycles with data at 1 target, expected at least 490", rate[0]));
      bench_check(rate[1] >= 735, $sformatf("workload: %0d responses per 1000 cycles with data at 2 targets, expected at least 735", rate[1]));
      check_credit_balance("workload data");
      check_counters("workload data", 1);
    endtask

    task home_send_wait(string where, int limit);
      int waited;
      waited = 0;
      while (home_queue.size() > 0 && waited < limit) begin
        core_cycles(1);
        waited++;
      end
    endtask

    task test_merge_pipeline();
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      int keys [$];
      int homes_of [$];
      longint sent_cycle;
      longint seen;
      int count;
      snp_flit_t s;

      configure(8'd200, 3'b111);
      counters_baseline();
      answer_delay_min = 2;
      answer_delay_max = 20;

      // back-to-back snoops of one transaction give one vector snoop
      $display("bench: merge_pipeline back-to-back snoops");
      keys.delete();
      // a full window evicts during the burst, so count from before it
      seen = dut_vsnps;
      for (int i = 0; i < 10; i++) begin
        home_transaction(random_mask(2 + random.below(5)), (i % 3 == 0) ? random.below(TARGETS) : -1, 0, i, addr, txn);
        keys.push_back(key_of(homes[i % 4], txn));
      end
      home_send_wait("back-to-back", 500);
      core_cycles(40);

      // a full mask closes at once, without the timer
      home_transaction('1, 9, 0, 1, addr, txn);
      keys.push_back(key_of(homes[1], txn));
      home_send_wait("full mask", 500);
      sent_cycle = core_cycle;
      while (dut_vsnps < seen + 11 && core_cycle < sent_cycle + 150) begin
        core_cycles(1);
      end
      bench_check(dut_vsnps >= seen + 11,
                  $sformatf("merge_pipeline: %0d vector snoops 150 cycles after the last snoop, 11 expected before the 200-cycle timer",
                            dut_vsnps - seen));
      drain("back-to-back", 5000);
      foreach (keys[i]) begin
        bench_check(vsnps_per_key.exists(keys[i]) && vsnps_per_key[keys[i]] == 1,
                    $sformatf("merge_pipeline: transaction %0h went out in %0d vector snoops, expected one",
                              keys[i], vsnps_per_key.exists(keys[i]) ? vsnps_per_key[keys[i]] : 0));
      end

      // timer close
      $display("bench: merge_pipeline timer close");
      configure(8'd40, 3'b111);
      seen = dut_vsnps;
      home_transaction(random_mask(1), -1, 0, 2, addr, txn);
      home_send_wait("timer", 200);
      sent_cycle = core_cycle;
      while (dut_vsnps == seen && core_cycle < sent_cycle + 200) begin
        core_cycles(1);
      end
      bench_check(dut_vsnps == seen + 1 && last_vsnp_core_cycle >= sent_cycle + 40 && last_vsnp_core_cycle <= sent_cycle + 40 + 60,
                  $sformatf("merge_pipeline: lone snoop closed after %0d cycles with a timeout of 40",
                            last_vsnp_core_cycle - sent_cycle));
      drain("timer", 3000);

      // second target near the close of the first
      $display("bench: merge_pipeline hits on closing entries");
      for (int k = 0; k < 16; k++) begin
        logic [TARGETS-1:0] mask;
        mask = random_mask(2);
        home_transaction(mask, -1, 40 - 8 + k, k, addr, txn);
        home_send_wait("closing hit", 300);
        core_cycles(60);
      end
      drain("closing hit", 5000);

      // full window: the oldest entry closes first and a waiting new key takes its slot
      $display("bench: merge_pipeline full window");
      configure(8'd250, 3'b111);
      seen = dut_vsnps;
      keys.delete();
      homes_of.delete();
      for (int i = 0; i < MERGE_WINDOW_ENTRIES; i++) begin
        home_transaction(random_mask(1), -1, 0, i, addr, txn);
        keys.push_back(key_of(homes[i % 4], txn));
      end
      home_send_wait("fill", 500);
      core_cycles(10);
      bench_check(dut_vsnps == seen, "merge_pipeline: a vector snoop left before the window was full");
      capture_key = 1;
      // a new key, then a second target for the oldest entry and the next oldest in consecutive cycles
      begin
        snp_flit_t oldest;
        home_transaction(random_mask(1), -1, 0, 2, addr, txn);
        for (int which = 0; which < 2; which++) begin
          foreach (model.targets[key]) begin
            home_target h;
            h = model.targets[key];
            if (key_of(h.home, h.txn) == keys[which] && h.state == NEAR_WINDOW) begin
              oldest = '0;
              oldest.src_id = h.home;
              oldest.txn_id = h.txn;
              oldest.addr = h.addr;
              oldest.opcode = h.opcode;
              oldest.ns = h.ns;
              oldest.tgt_id = far_target_node(cfg, (h.target + 7) % TARGETS);
              break;
            end
          end
          home_queue.push_back(oldest);
          home_ready.push_back(core_cycle);
          home_kind.push_back(HOME_NORMAL);
        end
      end
      home_send_wait("evict", 200);
      sent_cycle = core_cycle;
      while (capture_key && core_cycle < sent_cycle + 300) begin
        core_cycles(1);
      end
      bench_check(!capture_key && captured_key == keys[0],
                  "merge_pipeline: the first vector snoop out of a full window is not the oldest entry's");
      drain("full window", 8000);

      // protocol errors: a repeated target and a snoop for another quadrant
      $display("bench: merge_pipeline protocol errors");
      configure(8'd30, 3'b111);
      home_transaction(random_mask(3), -1, 0, 3, addr, txn);
      s = home_queue[home_queue.size() - 1];
      home_queue.push_back(s);
      home_ready.push_back(core_cycle + 2);
      home_kind.push_back(HOME_DUPLICATE);
      s.tgt_id = {cfg.far_quadrant ^ 2'b01, 5'd3};
      s.txn_id = s.txn_id + 1;
      home_queue.push_back(s);
      home_ready.push_back(core_cycle + 4);
      home_kind.push_back(HOME_FOREIGN);
      home_send_wait("protocol", 200);
      drain("protocol errors", 3000);

      // merging off: every snoop its own vector snoop
      $display("bench: merge_pipeline merging off");
      configure(8'd30, 3'b011);
      home_transaction(random_mask(4), -1, 0, 0, addr, txn);
      home_send_wait("merge off", 200);
      drain("merge off", 3000);
      bench_check(vsnps_per_key.exists(key_of(homes[0], txn)) && vsnps_per_key[key_of(homes[0], txn)] == 4,
                  "merge_pipeline: with merging off a 4-target transaction did not give 4 vector snoops");
      configure(8'd30, 3'b111);

      // random back-to-back traffic from several homes
      home_percent = 60;
      home_targets_min = 1;
      home_targets_max = 32;
      home_queue_limit = 40;
      traffic(3000);
      stop_traffic();
      drain("merge random", 12000);
      check_credit_balance("merge_pipeline");
      check_counters("merge_pipeline", 1);
      near_side_rate(1, 1200, 450, 0);
      near_side_rate(2, 800, 900, 0);
      near_side_rate(1, 1000, 160, 1);
      near_side_rate(2, 1600, 300, 1);
      check_counters("near side rate", 1);
    endtask

    // Answers at the mesh pins per 1,000 cycles with every transaction queued at once and no
    // partial data, a data response counted once for its two beats. Without data the window
    // starts 300 cycles in, after the near tracker has filled. With data in every combined
    // response it starts 1,500 cycles in.
    task near_side_rate(int targets, int transactions, int bound, bit with_data);
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      longint answers_before;
      longint vsnps_before;
      int answered;
      configure(8'd0, (targets == 1) ? 3'b011 : 3'b111);
      for (int c = 0; c < 3; c++) begin
        tx_credit_limit[c] = MESH_CREDIT_MAX;
      end
      answer_data_percent = with_data ? 100 : 0;
      answer_partial_percent = 0;
      answer_delay_min = 1;
      answer_delay_max = 3;
      home_rts_percent = 0;
      for (int i = 0; i < transactions; i++) begin
        home_transaction(random_mask(targets), -1, 0, i, addr, txn);
      end
      core_cycles(with_data ? 1500 : 300);
      answers_before = home_rsp_seen + home_dat_seen / 2;
      vsnps_before = dut_vsnps;
      core_cycles(1000);
      answered = int'(home_rsp_seen + home_dat_seen / 2 - answers_before);
      $display("bench: near side at %0d targets, data in %0d%% of answers: %0d answers and %0d vector snoops in 1000 cycles",
               targets, answer_data_percent, answered, dut_vsnps - vsnps_before);
      bench_check(answered >= bound,
                  $sformatf("near side at %0d targets, data in %0d%% of answers: %0d answers in 1000 cycles, expected at least %0d",
                            targets, answer_data_percent, answered, bound));
      drain("near side rate", 12000);
      for (int c = 0; c < 3; c++) begin
        tx_credit_limit[c] = 8;
      end
    endtask

    task test_combiner_data();
      vsnp_flit_t a;
      vsnp_flit_t b;
      snp_flit_t sa [TARGETS];
      snp_flit_t sb [TARGETS];
      cache_response_t list [$];
      logic [TARGETS-1:0] mask;
      logic [63:0] enables;

      configure(8'h10, 3'b111);
      counters_baseline();
      cache_auto = 0;
      cache_shuffle = 0;

      // clean data first, then PassDirty data from another target
      $display("bench: combiner_data clean then PassDirty");
      mask = '0;
      mask[3] = 1;
      mask[7] = 1;
      partner_vsnp_and_snoops(mask, 7, a, sa);
      list.delete();
      list.push_back(make_beat(sa[7], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      list.push_back(make_beat(sa[7], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 0));
      list.push_back(make_beat(sa[3], DAT_SNP_RESP_DATA, RESP_I_PD, 0, '1, 0, 0));
      list.push_back(make_beat(sa[3], DAT_SNP_RESP_DATA, RESP_I_PD, 1, '1, 0, 0));
      send_in_order(list, 2);
      wait_cresp(int'(a.near_tag), "clean then PassDirty");
      bench_check(last_cresp.header.owner_valid && last_cresp.header.owner == 3 && last_cresp.header.owner_resp == RESP_I_PD,
                  $sformatf("combiner_data: owner %0d resp %0d, expected the PassDirty responder 3",
                            last_cresp.header.owner, last_cresp.header.owner_resp));

      // split and interleaved beats of two entries, A0 A1 B1 B0 with responses between
      $display("bench: combiner_data interleaved beats");
      mask = '0;
      mask[1] = 1;
      mask[2] = 1;
      partner_vsnp_and_snoops(mask, -1, a, sa);
      mask = '0;
      mask[4] = 1;
      mask[5] = 1;
      partner_vsnp_and_snoops(mask, -1, b, sb);
      list.delete();
      list.push_back(make_beat(sa[1], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      list.push_back(make_rsp(sb[5], RESP_I));
      list.push_back(make_beat(sa[1], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 0));
      list.push_back(make_beat(sb[4], DAT_SNP_RESP_DATA, RESP_UC, 1, '1, 0, 0));
      list.push_back(make_rsp(sa[2], RESP_SC));
      list.push_back(make_beat(sb[4], DAT_SNP_RESP_DATA, RESP_UC, 0, '1, 0, 0));
      send_in_order(list, 1);
      wait_cresp(int'(b.near_tag), "interleaved");

      // halves from two responders, later copies dropped
      $display("bench: combiner_data halves from two responders");
      mask = '0;
      mask[8] = 1;
      mask[9] = 1;
      mask[10] = 1;
      partner_vsnp_and_snoops(mask, -1, a, sa);
      list.delete();
      list.push_back(make_beat(sa[8], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 0));
      list.push_back(make_beat(sa[9], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      list.push_back(make_beat(sa[9], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 0));
      list.push_back(make_rsp(sa[10], RESP_I));
      list.push_back(make_beat(sa[8], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      send_in_order(list, 1);
      wait_cresp(int'(a.near_tag), "two responders");

      // PassDirty after clean with split beats and back-to-back responses
      $display("bench: combiner_data PassDirty after clean, split");
      mask = '0;
      mask[11] = 1;
      mask[12] = 1;
      mask[13] = 1;
      partner_vsnp_and_snoops(mask, 11, a, sa);
      list.delete();
      list.push_back(make_beat(sa[11], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      list.push_back(make_beat(sa[12], DAT_SNP_RESP_DATA, RESP_SC_PD, 0, '1, 0, 0));
      list.push_back(make_rsp(sa[13], RESP_I));
      list.push_back(make_beat(sa[12], DAT_SNP_RESP_DATA, RESP_SC_PD, 1, '1, 0, 0));
      list.push_back(make_beat(sa[11], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 0));
      send_in_order(list, 1);
      wait_cresp(int'(a.near_tag), "PassDirty after clean");
      bench_check(last_cresp.header.owner == 12, $sformatf("combiner_data: owner %0d, expected 12", last_cresp.header.owner));

      // partial data with byte enables
      $display("bench: combiner_data partial data");
      mask = '0;
      mask[0] = 1;
      mask[6] = 1;
      mask[31] = 1;
      partner_vsnp_and_snoops(mask, -1, a, sa);
      enables = {random.next64()};
      list.delete();
      list.push_back(make_beat(sa[6], DAT_SNP_RESP_PTL, RESP_I_PD, 0, enables[31:0], 0, 0));
      list.push_back(make_rsp(sa[0], RESP_I));
      list.push_back(make_beat(sa[6], DAT_SNP_RESP_PTL, RESP_I_PD, 1, enables[63:32], 0, 0));
      list.push_back(make_rsp(sa[31], RESP_I));
      send_in_order(list, 1);
      wait_cresp(int'(a.near_tag), "partial");

      // partial after a non-I answer is a protocol error
      $display("bench: combiner_data partial after SC");
      mask = '0;
      mask[14] = 1;
      mask[15] = 1;
      partner_vsnp_and_snoops(mask, -1, a, sa);
      list.delete();
      list.push_back(make_rsp(sa[14], RESP_SC));
      list.push_back(make_beat(sa[15], DAT_SNP_RESP_PTL, RESP_I_PD, 0, 32'h0000_FFFF, 0, 0));
      list.push_back(make_beat(sa[15], DAT_SNP_RESP_PTL, RESP_I_PD, 1, 32'hF0F0_0000, 0, 0));
      send_in_order(list, 2);
      wait_cresp(int'(a.near_tag), "partial after SC");

      // poison on one half
      $display("bench: combiner_data poison");
      mask = '0;
      mask[16] = 1;
      mask[17] = 1;
      partner_vsnp_and_snoops(mask, -1, a, sa);
      list.delete();
      list.push_back(make_rsp(sa[17], RESP_I));
      list.push_back(make_beat(sa[16], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 4'h0, 0));
      list.push_back(make_beat(sa[16], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 4'b0100, 0));
      send_in_order(list, 1);
      wait_cresp(int'(a.near_tag), "poison");
      bench_check(last_cresp.header.poison == 2'b10, $sformatf("combiner_data: poison %02b, expected 10", last_cresp.header.poison));

      // RespErr: the highest code of an entry's responses, from either channel and in any order
      $display("bench: combiner_data RespErr");
      mask = '0;
      mask[18] = 1;
      mask[19] = 1;
      mask[20] = 1;
      partner_vsnp_and_snoops(mask, -1, a, sa);
      list.delete();
      list.push_back(with_resp_err(make_rsp(sa[18], RESP_SC), SPEC_RESP_ERR_DERR));
      list.push_back(make_beat(sa[19], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      list.push_back(make_beat(sa[19], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 0));
      list.push_back(make_rsp(sa[20], RESP_I));
      send_in_order(list, 1);
      wait_cresp(int'(a.near_tag), "DERR on a SnpResp");
      bench_check(last_cresp.header.resp_err == SPEC_RESP_ERR_DERR,
                  $sformatf("combiner_data: RespErr %02b after DERR on a SnpResp, expected 10", last_cresp.header.resp_err));
      mask = '0;
      mask[21] = 1;
      mask[22] = 1;
      mask[23] = 1;
      partner_vsnp_and_snoops(mask, -1, a, sa);
      list.delete();
      list.push_back(with_resp_err(make_beat(sa[22], DAT_SNP_RESP_DATA, RESP_I_PD, 0, '1, 0, 0), SPEC_RESP_ERR_NDERR));
      list.push_back(with_resp_err(make_beat(sa[22], DAT_SNP_RESP_DATA, RESP_I_PD, 1, '1, 0, 0), SPEC_RESP_ERR_NDERR));
      list.push_back(with_resp_err(make_rsp(sa[21], RESP_I), SPEC_RESP_ERR_DERR));
      list.push_back(make_rsp(sa[23], RESP_I));
      send_in_order(list, 1);
      wait_cresp(int'(a.near_tag), "NDERR on data, then DERR");
      bench_check(last_cresp.header.resp_err == SPEC_RESP_ERR_NDERR,
                  $sformatf("combiner_data: RespErr %02b after NDERR on data and a later DERR, expected 11",
                            last_cresp.header.resp_err));

      // back-to-back responses to one entry through the bypass
      $display("bench: combiner_data back-to-back responses");
      mask = random_mask(24);
      partner_vsnp_and_snoops(mask, -1, a, sa);
      list.delete();
      for (int t = 0; t < TARGETS; t++) begin
        if (mask[t]) begin
          if (t % 5 == 2) begin
            list.push_back(make_beat(sa[t], DAT_SNP_RESP_DATA, (t % 10 == 2) ? RESP_I_PD : RESP_SC, 0, '1, 0, 0));
            list.push_back(make_beat(sa[t], DAT_SNP_RESP_DATA, (t % 10 == 2) ? RESP_I_PD : RESP_SC, 1, '1, 0, 0));
          end else begin
            list.push_back(make_rsp(sa[t], (t % 2 == 0) ? RESP_I : RESP_SC));
          end
        end
      end
      send_in_order(list, 0);
      wait_cresp(int'(a.near_tag), "back-to-back");

      // a response to a free entry and an unknown opcode are dropped
      $display("bench: combiner_data dropped responses");
      drain("combiner directed", 5000);
      begin
        cache_response_t r;
        int free_entry;
        free_entry = 0;
        while (model.busy.exists(free_entry)) begin
          free_entry++;
        end
        r = make_rsp(sa[0], RESP_I);
        r.rsp.txn_id = TXN_ID_BITS'(free_entry);
        r.unused_entry = 1;
        list.delete();
        list.push_back(r);
        r = make_rsp(sa[0], RESP_I);
        r.rsp.txn_id = TXN_ID_BITS'(12'h080 | free_entry);
        r.unmodelled = 1;
        list.push_back(r);
        send_in_order(list, 2);
      end

      // random orders with many targets, and the expander with data, partial data and poison
      $display("bench: combiner_data random");
      cache_auto = 1;
      cache_shuffle = 1;
      cache_data_percent = 50;
      cache_partial_percent = 10;
      answer_data_percent = 50;
      answer_partial_percent = 15;
      answer_poison_percent = 20;
      cache_err_percent = 10;
      answer_err_percent = 10;
      corrupt_parity_next = 2;
      partner_vsnp_percent = 25;
      partner_targets_min = 1;
      partner_targets_max = 32;
      home_percent = 20;
      traffic(2500);
      stop_traffic();
      drain("combiner random", 12000);
      cache_err_percent = 0;
      answer_err_percent = 0;
      $display("bench: combiner_data RespErr DERR/NDERR: %0d/%0d combined responses sent, %0d/%0d responses and beats to the homes",
               cresp_resp_err_seen[SPEC_RESP_ERR_DERR], cresp_resp_err_seen[SPEC_RESP_ERR_NDERR],
               home_resp_err_seen[SPEC_RESP_ERR_DERR], home_resp_err_seen[SPEC_RESP_ERR_NDERR]);
      bench_check(cresp_resp_err_seen[SPEC_RESP_ERR_DERR] > 0 && cresp_resp_err_seen[SPEC_RESP_ERR_NDERR] > 0
                  && home_resp_err_seen[SPEC_RESP_ERR_DERR] > 0 && home_resp_err_seen[SPEC_RESP_ERR_NDERR] > 0,
                  "combiner_data: DERR or NDERR never crossed the bridge in either direction");
      combiner_full();
      check_credit_balance("combiner_data");
      check_counters("combiner_data", 1);
    endtask

    // a full combiner allocates exactly the entry that was freed
    task combiner_full();
      snp_flit_t held [int];
      int order [$];
      int entry;
      int seen_before;
      int waited;
      $display("bench: combiner full");
      cache_auto = 0;
      partner_rts_percent = 0;
      snoops_seen.delete();
      for (int i = 0; i < COMBINER_ENTRIES + 4; i++) begin
        partner_queue_vsnp(1);
      end
      waited = 0;
      while (snoops_seen.size() < COMBINER_ENTRIES && waited < 8000) begin
        core_cycles(10);
        waited += 10;
      end
      core_cycles(300);
      bench_check(snoops_seen.size() == COMBINER_ENTRIES,
                  $sformatf("combiner full: %0d cache snoops for %0d one-target vector snoops with no response, expected %0d",
                            snoops_seen.size(), COMBINER_ENTRIES + 4, COMBINER_ENTRIES));
      foreach (snoops_seen[i]) begin
        held[int'(snoops_seen[i].txn_id)] = snoops_seen[i];
      end
      bench_check(held.num() == snoops_seen.size(), "combiner full: two cache snoops with the same TxnID");

      // free one entry at a time, 17 and then random ones
      order.push_back(17);
      while (order.size() < 4) begin
        entry = random.below(COMBINER_ENTRIES);
        if (held.exists(entry) && !(entry inside {order})) begin
          order.push_back(entry);
        end
      end
      foreach (order[k]) begin
        entry = order[k];
        if (!held.exists(entry)) begin
          bench_fail($sformatf("combiner full: no cache snoop with TxnID %0d", entry));
          continue;
        end
        seen_before = snoops_seen.size();
        rsp_queue.push_back(make_rsp(held[entry], RESP_I));
        rsp_ready.push_back(core_cycle);
        held.delete(entry);
        waited = 0;
        while (snoops_seen.size() == seen_before && waited < 400) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(100);
        if (snoops_seen.size() != seen_before + 1) begin
          bench_fail($sformatf("combiner full: entry %0d answered, then %0d cache snoops followed, expected 1",
                               entry, snoops_seen.size() - seen_before));
        end else begin
          bench_check(int'(snoops_seen[seen_before].txn_id) == entry,
                      $sformatf("combiner full: entry %0d freed, the waiting vector snoop got TxnID %0d",
                                entry, snoops_seen[seen_before].txn_id));
        end
        for (int i = seen_before; i < snoops_seen.size(); i++) begin
          held[int'(snoops_seen[i].txn_id)] = snoops_seen[i];
        end
      end

      // answer the rest
      foreach (held[e]) begin
        rsp_queue.push_back(make_rsp(held[e], RESP_I));
        rsp_ready.push_back(core_cycle);
      end
      cache_auto = 1;
      partner_rts_percent = 20;
      drain("combiner full", 12000);
    endtask

    task test_both_directions();
      longint vsnps_before;
      longint cresps_before;
      int window;
      configure(8'h08, 3'b111);
      counters_baseline();
      home_percent = 100;
      home_targets_min = 2;
      home_targets_max = 2;
      home_queue_limit = 16;
      home_rts_percent = 100;
      answer_data_percent = 100;
      answer_partial_percent = 0;
      answer_delay_min = 2;
      answer_delay_max = 10;
      partner_vsnp_percent = 100;
      partner_targets_min = 2;
      partner_targets_max = 2;
      partner_rts_percent = 100;
      cache_data_percent = 100;
      cache_partial_percent = 0;
      cache_delay_min = 0;
      cache_delay_max = 4;
      order_start();
      traffic(800);
      for (window = 0; window < 12; window++) begin
        vsnps_before = dut_vsnps;
        cresps_before = dut_cresps;
        traffic(300);
        $display("bench: both_directions window %0d: %0d vector snoops, %0d combined responses out, %0d complete entries waiting",
                 window, dut_vsnps - vsnps_before, dut_cresps - cresps_before, model.expect_cresp.size());
        bench_check(dut_vsnps - vsnps_before >= 20 && dut_cresps - cresps_before >= 20,
                    $sformatf("both_directions: in 300 cycles only %0d vector snoops and %0d combined responses left",
                              dut_vsnps - vsnps_before, dut_cresps - cresps_before));
      end
      $display("bench: longest run of one message kind: vector snoops %0d, combined responses %0d",
               max_run[LINK_VSNP], max_run[LINK_CRESP]);
      stop_traffic();
      drain("both_directions", 12000);
      order_check("both_directions");
      check_credit_balance("both_directions");
      check_counters("both_directions", 1);
      waiting_order();
      partner_over_limit();
    endtask

    // A partner over its limit of 256 vector snoops in flight. After traffic with answers
    // 1 to 60 cycles late has scattered the free far tracker entries, the mesh grants no
    // more SNP credits, so once the DUT has spent the credits it holds, 256 vector snoops
    // fill the far tracker and wait. Then 32 more, on near tags already in flight but of the
    // other epoch, must wait until entries are freed ("An arrival waits while every entry
    // is in use", specification, "Fan-out and far tracker"). None of the 288 may be lost or
    // issued twice.
    task partner_over_limit();
      int waited;
      configure(8'h08, 3'b111);
      home_percent = 0;
      cache_auto = 1;
      cache_shuffle = 1;
      cache_dataless = 1;
      cache_delay_min = 1;
      cache_delay_max = 60;
      partner_targets_min = 1;
      partner_targets_max = 1;
      partner_rts_percent = 0;
      partner_vsnp_limit = NEAR_ENTRIES;
      partner_vsnp_percent = 100;
      order_start();
      core_cycles(1500);
      cache_delay_max = 1;
      tx_credit_limit[SNP] = 1;
      tx_grant_enable[SNP] = 0;
      waited = 0;
      while ((partner_in_flight < NEAR_ENTRIES || model.busy.size() > 1) && waited < 4000) begin
        core_cycles(10);
        waited += 10;
      end
      core_cycles(300);
      partner_vsnp_percent = 0;
      for (int i = 0; i < 32; i++) begin
        vsnp_flit_t v;
        v = '0;
        v.kind = LINK_VSNP;
        v.epoch = ~partner_epoch;
        v.near_tag = NEAR_TAG_BITS'(i);
        v.opcode = 5'(1 + random.below(8));
        partner_next_addr = partner_next_addr + 1 + random.below(4);
        v.addr = partner_next_addr;
        v.mask = TARGETS'(1) << random.below(TARGETS);
        partner_in_flight++;
        partner_vsnp_queue.push_back(make_vsnp_message(v));
      end
      core_cycles(300);
      $display("bench: partner_over_limit: %0d vector snoops in flight, %0d before their first SNP, %0d combiner entries busy",
               partner_in_flight, order_queue.size(), model.busy.size());
      tx_credit_limit[SNP] = MESH_CREDIT_MAX;
      tx_grant_enable[SNP] = 1;
      drain("partner_over_limit", 12000);
      order_check("partner_over_limit");
      // the extra answers gave their near tags back a second time
      partner_free_tags.delete();
      for (int t = 0; t < NEAR_ENTRIES; t++) begin
        partner_free_tags.push_back(t);
      end
      cache_dataless = 0;
      cache_shuffle = 1;
      check_credit_balance("partner_over_limit");
      check_counters("partner_over_limit", 1);
    endtask

    // Once traffic has drained, every tracked vector snoop has had its first SNP, and none
    // was passed by more than 256 that arrived after it.
    task order_check(string where);
      $display("bench: %s: %0d vector snoops tracked to their first SNP, passed by at most %0d that arrived later",
               where, order_firsts, order_worst);
      bench_check(order_queue.size() == 0,
                  $sformatf("%s: %0d vector snoops never had a first SNP", where, order_queue.size()));
      bench_check(order_worst <= 256,
                  $sformatf("%s: a waiting vector snoop was passed by %0d that arrived after it, expected at most 256",
                            where, order_worst));
      order_tracking = 0;
    endtask

    // Backlogs of single-target vector snoops in the far tracker, with the mesh granting 15
    // credits on every TX channel and the partner keeping up to 256 vector snoops in flight.
    // First the caches hold every response for 1,500 to 4,000 cycles, which fills the
    // combiner and leaves about 128 vector snoops waiting, and then answer each later SNP in
    // the next cycle. Second, with every response held and no SNP credit, the held
    // responses complete one at a time from the last SNP issued to the first, so that each
    // arrival takes the far tracker entry just freed, below the one before it. The backlog
    // then drains with answers in the next cycle while the partner keeps sending.
    task waiting_order();
      int held;
      int waited;
      configure(8'h08, 3'b111);
      for (int c = 0; c < 3; c++) begin
        tx_credit_limit[c] = MESH_CREDIT_MAX;
        tx_grant_enable[c] = 1;
      end
      partner_grant_limit = FIFO_DEPTH;
      home_percent = 0;
      cache_auto = 1;
      cache_shuffle = 0;
      cache_dataless = 1;
      cache_one_data = 0;
      cache_delay_min = 1500;
      cache_delay_max = 4000;
      partner_targets_min = 1;
      partner_targets_max = 1;
      partner_rts_percent = 0;
      partner_vsnp_limit = NEAR_ENTRIES;
      partner_vsnp_percent = 100;
      order_start();
      core_cycles(2000);
      $display("bench: waiting_order: %0d vector snoops in flight, %0d combiner entries busy with held answers",
               partner_in_flight, model.busy.size());
      cache_delay_min = 1;
      cache_delay_max = 1;
      core_cycles(4500);
      $display("bench: waiting_order: held answers, then answers in the next cycle: passed by at most %0d", order_worst);
      stop_traffic();
      drain("waiting_order", 12000);

      tx_credit_limit[SNP] = 1;
      cache_delay_min = 1000000;
      cache_delay_max = 1000000;
      partner_vsnp_percent = 100;
      waited = 0;
      while ((partner_in_flight < NEAR_ENTRIES || model.busy.size() < COMBINER_ENTRIES) && waited < 4000) begin
        core_cycles(10);
        waited += 10;
      end
      core_cycles(200);
      bench_check(partner_in_flight == NEAR_ENTRIES && model.busy.size() == COMBINER_ENTRIES,
                  $sformatf("waiting_order: %0d vector snoops in flight and %0d combiner entries busy, expected %0d and %0d",
                            partner_in_flight, model.busy.size(), NEAR_ENTRIES, COMBINER_ENTRIES));
      tx_grant_enable[SNP] = 0;
      held = rsp_queue.size();
      for (int k = held - 1; k >= 0; k--) begin
        rsp_ready[k] = core_cycle;
        core_cycles(40);
      end
      $display("bench: waiting_order: %0d held answers released from the last to the first, %0d vector snoops before their first SNP",
               held, order_queue.size());
      tx_credit_limit[SNP] = MESH_CREDIT_MAX;
      tx_grant_enable[SNP] = 1;
      cache_delay_min = 1;
      cache_delay_max = 1;
      foreach (rsp_ready[i]) begin
        if (rsp_ready[i] > core_cycle + 1) begin
          rsp_ready[i] = core_cycle + 1;
        end
      end
      core_cycles(3000);
      stop_traffic();
      drain("waiting_order", 12000);
      order_check("waiting_order");
      cache_dataless = 0;
      cache_shuffle = 1;
      check_credit_balance("waiting_order");
      check_counters("waiting_order", 1);
    endtask

    task start_mixed_traffic();
      home_percent = 25;
      home_targets_min = 1;
      home_targets_max = 6;
      home_queue_limit = 8;
      partner_vsnp_percent = 20;
      partner_targets_min = 1;
      partner_targets_max = 6;
    endtask

    // release a reset just after an edge: the domain leaves reset at the third edge after it,
    // and the first cycle after the reset begins there
    task core_reset_pulse(int cycles, bit deactivate_rx, bit access_after);
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      logic [31:0] status;
      int deactivations;
      int activations;
      int waited;
      bit data_in_flight;
      deactivations = tx_deactivations;
      activations = tx_activations;
      core_cycles(1);
      core_rst_n = 0;
      $display("bench: core reset at core cycle %0d", core_cycle);
      data_in_flight = half_sent.size() > 0;
      core_cycles(8);
      data_in_flight |= half_sent.size() > 0;
      if (deactivate_rx) begin
        rx_want_run = 0;
      end else begin
        // snoops on credits already granted are buffered through the reset
        home_transaction(random_mask(2), -1, 0, 1, addr, txn);
      end
      ring_cycles(14);
      ring_read(SPEC_REG_RESET_STATUS, status);
      bench_check(status[0] == 1'b1, $sformatf("core reset: RESET_STATUS %02h without bit 0", status[7:0]));
      // A data response cut between its beats sends its second beat first, then the TX
      // direction stops, all during the reset.
      while (tx_deactivations == deactivations && core_reset_cycles < cycles) begin
        core_cycles(1);
      end
      bench_check(tx_deactivations > deactivations,
                  $sformatf("core reset: mesh TX direction never reached STOP (data response cut between its beats: %0d)",
                            data_in_flight));
      if (deactivate_rx) begin
        bench_check(!mesh_rx_linkactiveack, "core reset: mesh RX deactivation not completed");
        rx_want_run = 1;
      end
      while (core_reset_cycles < cycles) begin
        core_cycles(1);
      end
      core_rst_n = 1;
      if (access_after) begin
        core_cycles(2);
        home_transaction(random_mask(3), -1, 0, 2, addr, txn);
        home_ready[home_ready.size() - 1] = core_cycle;
        bench_check(rx_credits[SNP] > 0 || deactivate_rx, "core reset: no SNP credit held for the first-cycle access");
      end
      waited = 0;
      while (!(mesh_tx_linkactivereq && tx_ack) && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      bench_check(mesh_tx_linkactivereq && tx_ack && tx_activations > activations,
                  "core reset: mesh TX direction not active again");
    endtask

    // A single-target vector snoop and an empty-mask one right behind it, with core_rst_n falling
    // a set number of core cycles after the pair has left the partner. The first one's SNP after
    // the reset shows that the pair reached the fan-out before the reset took it.
    task empty_vsnp_at_reset(int delay);
      vsnp_flit_t first;
      vsnp_flit_t empty;
      logic [31:0] count_before;
      logic [31:0] count_after;
      longint sent;
      int waited;
      bit issued;
      real phase;
      ring_read(SPEC_REG_PROTOCOL_ERRORS, count_before);
      first = partner_new_vsnp(1);
      empty = partner_new_vsnp(1);
      empty.mask = '0;
      empty.rts_valid = 0;
      empty.rts_target = '0;
      partner_in_flight += 2;

      // Queue the pair at one phase of link_clk against core_clk, so that every delay meets the
      // same core cycle. The pair has then left the partner in the middle of a core cycle.
      link_cycles(1);
      phase = $realtime - core_period / 2.0;
      phase = phase - core_period * $floor(phase / core_period);
      while (phase < 0.75 || phase >= 0.92) begin
        link_cycles(1);
        phase = $realtime - core_period / 2.0;
        phase = phase - core_period * $floor(phase / core_period);
      end
      sent = partner_vsnps_sent;
      partner_vsnp_queue.push_back(make_vsnp_message(first));
      partner_vsnp_queue.push_back(make_vsnp_message(empty));
      while (partner_vsnps_sent < sent + 2) begin
        link_cycles(1);
      end
      core_cycles(delay);
      core_rst_n = 0;
      core_cycles(10);
      core_rst_n = 1;
      wait_link_up("core reset edge", 3000);

      // wait for the first vector snoop's SNP
      waited = 0;
      issued = 0;
      while (!issued && waited < 400) begin
        core_cycles(1);
        waited++;
        foreach (snoops_seen[i]) begin
          if (snoops_seen[i].addr == first.addr) begin
            issued = 1;
          end
        end
      end
      core_cycles(100);
      ring_cycles(12);
      ring_read(SPEC_REG_PROTOCOL_ERRORS, count_after);
      $display("bench: core_rst_n %0d core cycles after the pair: first vector snoop %s, PROTOCOL_ERRORS %0d to %0d",
               delay, issued ? "issued" : "not issued", count_before, count_after);
      bench_check(issued, $sformatf("core reset edge: vector snoop sent %0d core cycles before core_rst_n fell was not issued", delay));
      bench_check(count_after == count_before + 1,
                  $sformatf("core reset edge: PROTOCOL_ERRORS rose by %0d for an empty-mask vector snoop, core_rst_n %0d core cycles after it",
                            int'(count_after) - int'(count_before), delay));
    endtask

    task test_core_reset();
      configure(8'h10, 3'b111);
      counters_baseline();

      // responses paused around the reset, so the late count is exact
      $display("bench: core_reset with responses held");
      start_mixed_traffic();
      traffic(1500);
      answer_hold = 1;
      rx_send_enable[RSP] = 0;
      rx_send_enable[DAT] = 0;
      traffic(100);
      home_percent = 0;
      home_send_wait("core reset", 300);
      partner_vsnp_percent = 0;
      traffic(60);
      core_reset_pulse(300, 0, 1);
      wait_link_up("core reset", 3000);
      answer_hold = 0;
      rx_send_enable[RSP] = 1;
      rx_send_enable[DAT] = 1;
      start_mixed_traffic();
      traffic(1000);
      stop_traffic();
      drain("core reset", 12000);
      check_credit_balance("core reset");
      bench_check(model.error_answers > 0, "core reset: no error response for the open near tracker entries");
      check_counters("core reset", 1);

      // the mesh deactivates the RX direction during the reset
      $display("bench: core_reset with RX deactivation");
      start_mixed_traffic();
      traffic(800);
      stop_traffic();
      home_send_wait("core reset rx", 300);
      traffic(40);
      core_reset_pulse(300, 1, 0);
      wait_link_up("core reset rx", 3000);
      start_mixed_traffic();
      traffic(800);
      stop_traffic();
      drain("core reset rx", 12000);
      check_credit_balance("core reset rx");

      // everything in flight
      $display("bench: core_reset in full traffic");
      start_mixed_traffic();
      traffic(1200);
      home_percent = 0;
      home_send_wait("core reset full", 300);
      traffic(20);
      core_reset_pulse(200, 0, 1);
      start_mixed_traffic();
      traffic(1000);
      stop_traffic();
      wait_link_up("core reset full", 3000);
      drain("core reset full", 12000);
      check_credit_balance("core reset full");
      check_counters("core reset full", 0);
      core_reset_datacheck_sweep();

      // An empty-mask vector snoop in the fan-out when the core reset begins is still counted. At
      // a delay of 3 cycles it is in the arrival register in the first cycle of the reset.
      $display("bench: core_reset empty-mask vector snoop at the reset edge");
      for (int delay = 3; delay <= 7; delay++) begin
        empty_vsnp_at_reset(delay);
      end
      drain("core reset edge", 12000);

      core_reset_after_first_beat();
      direct_vsnp_reset_in_issue();
    endtask

    // Core reset in the issue of a vector snoop that went straight to the fan-out in a far
    // tracker read cycle, so that it has no far tracker row. A backlog of single-target
    // vector snoops waits behind paused SNP credits, and the arrival is swept over the read
    // cycles after the credits resume. Responses are held until the link is up again, so
    // every one is late and the counts are exact.
    task direct_vsnp_reset_in_issue();
      vsnp_flit_t v;
      logic [TARGETS-1:0] seen;
      longint snoops_before;
      real direct_ns;
      real latency;
      int backlog;
      int waited;
      int count;
      int ahead;
      int snoops_in_reset;
      int direct_rounds;
      $display("bench: core_reset in the issue of a vector snoop that passed a far tracker read");
      counters_baseline();
      direct_rounds = 0;
      direct_ns = 0.0;
      for (int round = 0; round <= 8; round++) begin
        rx_send_enable[RSP] = 0;
        rx_send_enable[DAT] = 0;

        // a backlog behind the SNP credits that the bridge still holds
        backlog = 0;
        snoops_before = cache_snoops;
        if (round > 0) begin
          tx_grant_enable[SNP] = 0;
          core_cycles(4);
          backlog = tx_outstanding[SNP] + 16;
          snoops_before = cache_snoops;
          for (int i = 0; i < backlog; i++) begin
            partner_queue_vsnp(1);
          end
          waited = 0;
          while ((partner_vsnp_queue.size() > 0 || partner_current != null) && waited < 400) begin
            core_cycles(1);
            waited++;
          end
          core_cycles(30);
        end

        // resume credits and send the vector snoop a few link cycles later
        tx_grant_enable[SNP] = 1;
        link_cycles(1 + round);
        v = partner_new_vsnp(12);
        partner_in_flight++;
        snoops_seen.delete();
        snoop_reset_addr = v.addr;
        snoop_reset_armed = 1;
        partner_vsnp_queue.push_back(make_vsnp_message(v));
        waited = 0;
        while (snoop_reset_armed && waited < 400) begin
          core_cycles(1);
          waited++;
        end
        bench_check(!snoop_reset_armed, "direct vector snoop: no SNP for it");
        snoop_reset_armed = 0;

        // A vector snoop that waits is written and read back first, so its first SNP comes
        // at least two cycles later than in round 0, which has no backlog.
        ahead = backlog - int'(snoop_reset_count - 1 - snoops_before);
        latency = snoop_reset_ns - snoop_reset_sent_ns;
        if (round == 0) begin
          direct_ns = latency;
        end else if (ahead > 0 && latency < direct_ns + 1.5 * core_period) begin
          direct_rounds++;
        end
        core_cycles(30);
        count = 0;
        foreach (snoops_seen[i]) begin
          if (snoops_seen[i].addr == v.addr) begin
            count++;
          end
        end
        bench_check(count < 12, "direct vector snoop: every SNP left before the reset ended");
        snoops_in_reset = count;
        core_rst_n = 1;
        wait_link_up("direct vector snoop", 3000);

        // every target snooped once, with the fields of the vector snoop
        waited = 0;
        count = 0;
        while (count < 12 && waited < 400) begin
          core_cycles(1);
          waited++;
          count = 0;
          foreach (snoops_seen[i]) begin
            if (snoops_seen[i].addr == v.addr) begin
              count++;
            end
          end
        end
        seen = '0;
        foreach (snoops_seen[i]) begin
          if (snoops_seen[i].addr == v.addr) begin
            int target;
            target = int'(snoops_seen[i].tgt_id[TARGET_BITS-1:0]);
            bench_check(!seen[target] && snoops_seen[i].opcode == v.opcode && snoops_seen[i].ns == v.ns,
                        $sformatf("direct vector snoop: target %0d snooped again or with opcode %0h ns %0d, expected %0h %0d",
                                  target, snoops_seen[i].opcode, snoops_seen[i].ns, v.opcode, v.ns));
            seen[target] = 1'b1;
          end
        end
        $display("bench: vector snoop %0d link cycles after %0d singles, %0d of them waiting at its first SNP, which came %.3f ns after it was sent, %0d SNPs after the reset",
                 1 + round, backlog, ahead, latency, 12 - snoops_in_reset);
        bench_check(seen == v.mask, $sformatf("direct vector snoop: targets %08h snooped of mask %08h", seen, v.mask));
        rx_send_enable[RSP] = 1;
        rx_send_enable[DAT] = 1;
        drain("direct vector snoop", 12000);
      end
      $display("bench: %0d of 8 vector snoops went straight to the fan-out past waiting ones", direct_rounds);
      bench_check(direct_rounds > 0, "direct vector snoop: none went straight to the fan-out past waiting ones");

      // normal traffic on the entries afterwards
      start_mixed_traffic();
      traffic(600);
      stop_traffic();
      drain("direct vector snoop traffic", 12000);
      check_credit_balance("direct vector snoop");
      check_counters("direct vector snoop", 1);
    endtask

    // core resets swept around the first beat of a data response at the pins
    task core_reset_after_first_beat();
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      longint released;
      longint dat_before;
      longint fall;
      int first_at;
      int delay;
      int deactivations;
      int returns [3];
      $display("bench: core_reset just after the first beat of a data response");
      for (int c = 0; c < 3; c++) begin
        tx_credit_limit[c] = MESH_CREDIT_MAX;
      end
      answer_lowest_data = 1;
      answer_delay_min = 1;
      answer_delay_max = 3;
      answer_hold = 1;
      first_beat_cuts = 0;
      delay = 0;
      for (int round = 0; round < 8; round++) begin
        // hold the partner's answer, then release it at a known cycle
        home_transaction(random_mask(3), -1, 0, round, addr, txn);
        while (answers.size() == 0) begin
          core_cycles(1);
        end
        core_cycles(10);
        dat_before = home_dat_seen;
        answer_hold = 0;
        released = core_cycle;
        if (round == 0) begin
          while (home_dat_seen == dat_before) begin
            core_cycles(1);
          end
          delay = int'(core_cycle - released);
          $display("bench: first beat at the pins %0d cycles after the answer was released", delay);
          answer_hold = 1;
          drain("first beat", 3000);
          continue;
        end

        // core_rst_n falls 6 to 0 cycles before the expected first beat
        while (core_cycle < released + delay - 7 + round) begin
          core_cycles(1);
        end
        deactivations = tx_deactivations;
        for (int c = 0; c < 3; c++) begin
          returns[c] = tx_returns[c];
        end
        core_rst_n = 0;
        fall = core_cycle;
        first_at = -100;
        while (core_cycle < fall + 12) begin
          if (first_at < -99 && home_dat_seen != dat_before) begin
            first_at = int'(core_cycle - fall);
          end
          core_cycles(1);
        end
        if (first_at >= 1 && first_at <= 4) begin
          first_beat_cuts++;
        end
        core_cycles(400);
        $display("bench: first beat at the pins %0d cycles after core_rst_n fell: STOP %0d, LCrdReturn %0d/%0d/%0d",
                 first_at, tx_deactivations - deactivations, tx_returns[SNP] - returns[SNP],
                 tx_returns[RSP] - returns[RSP], tx_returns[DAT] - returns[DAT]);
        bench_check(half_sent.size() == 0, "core reset after the first beat: second beat not sent during the reset");
        bench_check(!mesh_tx_linkactivereq, "core reset after the first beat: mesh_tx_linkactivereq high during the reset");
        bench_check(tx_deactivations > deactivations && !tx_ack,
                    "core reset after the first beat: mesh TX direction not in STOP during the reset");
        for (int c = 0; c < 3; c++) begin
          bench_check(tx_returns[c] > returns[c],
                      $sformatf("core reset after the first beat: no %s LCrdReturn during the reset", channel_name(c)));
        end
        core_rst_n = 1;
        answer_hold = 1;
        wait_link_up("first beat", 3000);
        answer_hold = 0;
        drain("first beat", 12000);
        answer_hold = 1;
      end
      bench_check(first_beat_cuts > 0, "core reset after the first beat: no reset fell between the two beats");
      answer_hold = 0;
      answer_lowest_data = 0;
      check_credit_balance("first beat");
    endtask

    // Sweep a DAT beat with a DataCheck error across the start of a core reset. The beat is
    // counted once at every offset, whether it is merged before the reset, at its first
    // edge, or after it from the receive buffer.
    task core_reset_datacheck_sweep();
      vsnp_flit_t v;
      snp_flit_t snoops [TARGETS];
      logic [TARGETS-1:0] mask;
      logic [31:0] count_before;
      logic [31:0] count_after;
      longint fall;
      $display("bench: core_reset DataCheck error swept around the reset");
      cache_auto = 0;
      cache_shuffle = 0;
      mask = '0;
      mask[2] = 1;
      mask[9] = 1;
      mask[21] = 1;
      for (int offset = -8; offset <= 8; offset++) begin
        partner_vsnp_and_snoops(mask, -1, v, snoops);
        ring_read(SPEC_REG_DATACHECK_ERRORS, count_before);

        // queue the responses around the cycle in which core_rst_n falls
        fall = core_cycle + 12;
        rsp_queue.push_back(make_rsp(snoops[2], RESP_I));
        rsp_ready.push_back(fall + offset);
        dat_queue.push_back(make_beat(snoops[9], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 4'h0, 1));
        dat_ready.push_back(fall + 1 + offset);
        dat_queue.push_back(make_beat(snoops[9], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 4'h0, 0));
        dat_ready.push_back(fall + 2 + offset);
        rsp_queue.push_back(make_rsp(snoops[21], RESP_I));
        rsp_ready.push_back(fall + 3 + offset);
        while (core_cycle < fall) begin
          core_cycles(1);
        end

        // hold the reset for 4 to 12 cycles
        $display("bench: core reset sweep offset %0d, reset held %0d cycles", offset, 4 + (offset + 8) % 9);
        core_rst_n = 0;
        core_cycles(4 + (offset + 8) % 9);
        core_rst_n = 1;
        wait_link_up("core reset sweep", 3000);
        drain("core reset sweep", 12000);
        ring_cycles(12);
        ring_read(SPEC_REG_DATACHECK_ERRORS, count_after);
        bench_check(count_after == count_before + 1,
                    $sformatf("core reset sweep: beat at offset %0d, DATACHECK_ERRORS %0d to %0d, expected +1",
                              offset, count_before, count_after));
      end
      check_credit_balance("core reset sweep");
      check_counters("core reset sweep", 0);
      cache_auto = 1;
      cache_shuffle = 1;
    endtask

    task test_link_reset();
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      logic [31:0] status;
      int waited;
      configure(8'h10, 3'b111);
      counters_baseline();
      start_mixed_traffic();
      traffic(1500);
      answer_hold = 1;
      rx_send_enable[RSP] = 0;
      rx_send_enable[DAT] = 0;
      traffic(100);
      partner_vsnp_percent = 0;
      traffic(60);

      // reset the link domain alone
      mesh_must_stay_up = 1;
      link_cycles(1);
      link_rst_n = 0;
      $display("bench: link reset at link cycle %0d", link_cycle);
      link_cycles(12);
      bench_check(!link_tx_active, "link reset: link_tx_active still high");
      ring_cycles(14);
      ring_read(SPEC_REG_RESET_STATUS, status);
      bench_check(status[1] == 1'b1 && status[2] == 1'b1 && status[3] == 1'b0,
                  $sformatf("link reset: RESET_STATUS %02h, expected bits 1 and 2 set and bit 3 clear", status[7:0]));
      while (link_reset_cycles < 300) begin
        link_cycles(1);
      end

      // a home snoop in the first core cycle after the reset, while the link is still down, and
      // vector snoops waiting at the partner so that one follows its link-reset flit at once
      link_rst_n = 1;
      home_transaction(random_mask(2), -1, 0, 0, addr, txn);
      partner_vsnp_percent = 20;
      link_cycles(2);
      waited = 0;
      while (!(link_up && !expect_reset_flit) && waited < 3000) begin
        link_cycles(1);
        waited++;
      end
      bench_check(link_up && !expect_reset_flit, "link reset: link not up again");
      mesh_must_stay_up = 0;
      answer_hold = 0;
      rx_send_enable[RSP] = 1;
      rx_send_enable[DAT] = 1;
      start_mixed_traffic();
      traffic(1200);
      stop_traffic();
      drain("link reset", 12000);
      check_credit_balance("link reset");
      bench_check(model.error_answers > 0, "link reset: no error response for the open near tracker entries");
      check_counters("link reset", 1);

      // link_enable at 0 is a link reset too
      $display("bench: link reset by link_enable");
      start_mixed_traffic();
      traffic(600);
      stop_traffic();
      ring_write(SPEC_REG_CTRL, 32'h5);
      cfg.link_enable = 0;
      ring_cycles(20);
      bench_check(!link_tx_active, "link_enable 0: link_tx_active high");
      ring_write(SPEC_REG_CTRL, 32'h7);
      cfg.link_enable = 1;
      wait_link_up("link enable", 3000);
      drain("link enable", 12000);
      check_credit_balance("link enable");
      check_counters("link enable", 0);
      link_credit_count();
      cut_combined_response();
      streaming_link_resets();
    endtask

    // each cause of a link reset while the partner streams vector snoops, so that
    // link_rx_credit pulses in most link cycles when link_tx_active falls
    task streaming_link_resets();
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      string where;

      // the cut rounds end with two link resets and no vector snoop of the bridge between
      forget_epoch();
      for (int cause = 0; cause < 3; cause++) begin
        where = (cause == 0) ? "streaming link_enable" : (cause == 1) ? "streaming core reset" : "streaming link reset";
        $display("bench: %s", where);

        // let a vector snoop show the epoch of the last link reset first
        home_transaction(random_mask(2), -1, 0, cause, addr, txn);
        drain(where, 3000);
        partner_vsnp_percent = 100;
        partner_targets_min = 1;
        partner_targets_max = 2;
        traffic(600);
        case (cause)
          0: begin
            ring_write(SPEC_REG_CTRL, 32'h5);
            cfg.link_enable = 0;
            ring_cycles(20);
            bench_check(!link_tx_active, {where, ": link_tx_active high"});
            ring_write(SPEC_REG_CTRL, 32'h7);
            cfg.link_enable = 1;
          end
          1: begin
            core_reset_pulse(60, 0, 0);
          end
          default: begin
            mesh_must_stay_up = 1;
            link_cycles(1);
            link_rst_n = 0;
            link_cycles(40);
            link_rst_n = 1;
          end
        endcase
        stop_traffic();
        wait_link_up(where, 3000);
        mesh_must_stay_up = 0;
        drain(where, 12000);
      end
      check_credit_balance("streaming");
    endtask

    // link and core resets that cut a combined response with data on its way out
    task cut_combined_response();
      int waited;
      cache_one_data = 1;
      for (int round = 0; round < 8; round++) begin
        partner_vsnp_percent = 30;
        partner_targets_min = 1;
        partner_targets_max = 3;
        cut_delay = round / 2;
        mesh_must_stay_up = (round % 2 == 0);
        cut_mode = (round % 2 == 0) ? CUT_LINK : CUT_CORE;
        waited = 0;
        while (cut_mode != CUT_NONE && waited < 5000) begin
          core_cycles(1);
          waited++;
        end
        bench_check(cut_mode == CUT_NONE, "cut: no data response in 5000 cycles");
        cut_mode = CUT_NONE;
        stop_traffic();
        core_cycles(300);
        core_rst_n = 1;
        link_rst_n = 1;
        wait_link_up("cut", 3000);
        mesh_must_stay_up = 0;
        partner_vsnp_percent = 30;
        traffic(300);
        stop_traffic();
        drain("cut", 12000);
      end
      cache_one_data = 0;
      check_credit_balance("cut");
      check_counters("cut", 0);
    endtask

    // after a link reset the bridge sends exactly the flits that the partner granted
    task link_credit_count();
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      longint flits_before;
      int granted;
      int waited;
      $display("bench: link credits granted one at a time");

      // let a vector snoop show the epoch of the last link reset first
      home_transaction(random_mask(2), -1, 0, 3, addr, txn);
      drain("link credits", 3000);
      partner_grant_enable = 0;
      ring_write(SPEC_REG_CTRL, 32'h5);
      cfg.link_enable = 0;
      ring_cycles(20);
      bench_check(!link_tx_active, "link credits: link_tx_active high with link_enable 0");
      for (int i = 0; i < 10; i++) begin
        home_transaction(random_mask(2), -1, 0, i, addr, txn);
      end
      ring_write(SPEC_REG_CTRL, 32'h7);
      cfg.link_enable = 1;
      waited = 0;
      while (!link_up && waited < 3000) begin
        link_cycles(1);
        waited++;
      end
      bench_check(link_up, "link credits: link not active again");

      // no credit, no flit, while ten vector snoops wait
      flits_before = dut_flits;
      link_cycles(600);
      bench_check(dut_flits == flits_before,
                  $sformatf("link credits: %0d flits on link_tx_valid with no credit granted since link-up", dut_flits - flits_before));

      // grant 5, then 3 more
      granted = 0;
      for (int step = 0; step < 2; step++) begin
        partner_grant_budget = (step == 0) ? 5 : 3;
        granted += partner_grant_budget;
        link_cycles(600);
        bench_check(dut_flits - flits_before == granted && dut_credits == 0,
                    $sformatf("link credits: %0d flits after %0d credits granted since link-up, bridge left with %0d",
                              dut_flits - flits_before, granted, dut_credits));
      end
      partner_grant_enable = 1;
      wait_link_up("link credits", 3000);
      drain("link credits", 12000);
      check_credit_balance("link credits");
    endtask

    task test_partner_reset();
      partner_message late;
      configure(8'h10, 3'b111);
      counters_baseline();
      start_mixed_traffic();
      answer_delay_min = 200;
      answer_delay_max = 400;
      traffic(1500);
      answer_hold = 1;
      rx_send_enable[RSP] = 0;
      rx_send_enable[DAT] = 0;
      partner_vsnp_percent = 0;
      traffic(200);

      // the partner goes down and comes back
      $display("bench: partner reset at link cycle %0d", link_cycle);
      partner_want_active = 0;
      link_cycles(10);
      bench_check(!link_tx_active, "partner reset: link_tx_active still high 10 link cycles after link_rx_active fell");
      link_cycles(30);
      partner_want_active = 1;
      wait_link_up("partner reset", 3000);
      answer_hold = 0;

      // a combined response of the old epoch arrives late
      late = null;
      foreach (discarded_answers[i]) begin
        if (discarded_answers[i].kind == LINK_CRESP) begin
          late = discarded_answers[i];
        end
      end
      bench_check(late != null, "partner reset: no unanswered vector snoop to answer late");
      if (late != null) begin
        late.ready = link_cycle;
        partner_queue.push_back(late);
      end
      rx_send_enable[RSP] = 1;
      rx_send_enable[DAT] = 1;
      answer_delay_min = 4;
      answer_delay_max = 60;
      start_mixed_traffic();
      traffic(1000);
      stop_traffic();
      drain("partner reset", 12000);
      check_credit_balance("partner reset");
      bench_check(model.expected_old_epoch_drops >= 1, "partner reset: the late combined response was not of the old epoch");
      check_counters("partner reset", 1);
      core_reset_in_clear();
      repeated_combined_response();
    endtask

    // a short core reset near the end of the clear that a partner reset started
    task core_reset_in_clear();
      int waited;
      for (int offset = 30; offset <= 38; offset++) begin
        partner_want_active = 0;
        waited = 0;
        while (link_tx_active && waited < 100) begin
          link_cycles(1);
          waited++;
        end
        bench_check(!link_tx_active, "core reset in clear: link_tx_active still high after the partner reset");
        link_cycles(4);
        partner_want_active = 1;
        link_cycles(offset - 4);
        core_rst_n = 0;
        $display("bench: core reset %0d link cycles into the clear", offset);
        core_cycles(8 + 3 * (offset % 5));
        core_rst_n = 1;
        waited = 0;
        while (!(mesh_tx_linkactivereq && tx_ack) && waited < 400) begin
          core_cycles(1);
          waited++;
        end
        bench_check(mesh_tx_linkactivereq && tx_ack, "core reset in clear: mesh TX direction not active again");
        wait_link_up("core reset in clear", 3000);
      end

      // Each core reset here follows the core side's acknowledge, so it is a second link
      // reset with its own epoch toggle and count, while the partner sees the link go down
      // once. Take the epoch and the counts afresh.
      forget_epoch();
      counters_baseline();
      start_mixed_traffic();
      traffic(600);
      stop_traffic();
      drain("core reset in clear", 12000);
      check_credit_balance("core reset in clear");
      check_counters("core reset in clear", 0);
    endtask

    // A faulty partner sends a second combined response for the near tag that the expander
    // is answering. The gap sweeps its arrival over the issue of the first one and the cycle
    // that frees the tag. The second one is dropped and counted, and the tag then serves
    // its next transaction normally.
    task repeated_combined_response();
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      logic [31:0] count_before;
      logic [31:0] count_after;
      partner_message first;
      partner_message second;
      longint start;
      int tag;
      int gap;
      int waited;
      bit reused;
      $display("bench: partner_reset repeated combined response");
      answer_partial_percent = 0;
      answer_poison_percent = 0;

      // settle the near tracker's free tag search on the lowest tags, which are then reused
      for (int i = 0; i < 2; i++) begin
        home_transaction(random_mask(3), -1, 0, i, addr, txn);
        drain("repeated combined response start", 3000);
      end
      for (int round = 0; round < 16; round++) begin
        gap = round % 8;
        answer_lowest_data = (round >= 8);
        answer_data_percent = 0;
        ring_read(SPEC_REG_PROTOCOL_ERRORS, count_before);

        // hold the answer to a vector snoop of five targets
        answer_hold = 1;
        home_transaction(random_mask(5), -1, 0, round, addr, txn);
        waited = 0;
        while (answers.size() == 0 && waited < 2000) begin
          core_cycles(1);
          waited++;
        end
        bench_check(answers.size() == 1, $sformatf("repeated combined response: %0d answers held", answers.size()));
        if (answers.size() == 0) begin
          break;
        end
        first = answers.pop_front();
        tag = int'(first.cresp.header.near_tag);

        // send it twice, the second copy a set number of link cycles after the first ends
        second = make_cresp_message(first.cresp, 0);
        second.repeated = 1;
        link_cycles(1);
        start = link_cycle + 1;
        first.ready = start;
        second.ready = start + first.flits.size() + gap;
        partner_queue.push_back(first);
        partner_queue.push_back(second);
        waited = 0;
        while ((partner_queue.size() > 0 || partner_current != null) && waited < 200) begin
          link_cycles(1);
          waited++;
        end
        drain("repeated combined response", 3000);
        ring_cycles(12);
        ring_read(SPEC_REG_PROTOCOL_ERRORS, count_after);
        $display("bench: tag %0d answered twice, %0d flits each, %0d link cycles apart: PROTOCOL_ERRORS %0d to %0d",
                 tag, first.flits.size(), gap, count_before, count_after);
        bench_check(count_after == count_before + 1,
                    $sformatf("repeated combined response: tag %0d, gap %0d, PROTOCOL_ERRORS rose by %0d, expected 1",
                              tag, gap, int'(count_after) - int'(count_before)));

        // new transactions until one takes the same tag
        answer_hold = 0;
        answer_lowest_data = 0;
        answer_data_percent = 30;
        reused = 0;
        for (int attempt = 0; attempt < 4 && !reused; attempt++) begin
          home_transaction(random_mask(3), -1, 0, attempt, addr, txn);
          drain("repeated combined response reuse", 3000);
          reused = int'(last_vsnp.near_tag) == tag;
        end
        bench_check(reused, $sformatf("repeated combined response: tag %0d not taken again in 4 transactions", tag));
      end
      answer_data_percent = 30;
      answer_partial_percent = 4;
      answer_poison_percent = 5;
      check_credit_balance("repeated combined response");
      check_counters("repeated combined response", 1);
    endtask

    task test_ring_reset();
      logic [31:0] value;
      logic [31:0] timeout_before;
      configure(8'h20, 3'b111);
      counters_baseline();
      start_mixed_traffic();
      traffic(800);
      mesh_must_stay_up = 1;
      ring_read(SPEC_REG_MERGE_TIMEOUT, timeout_before);

      // cut a write packet with a ring reset: the rest is forwarded and nothing is written
      $display("bench: ring reset at ring cycle %0d", ring_cycle);
      ring_cycles(2);
      ring_queue_packet(RING_WRITE, 6'd0, SPEC_REG_MERGE_TIMEOUT, 32'h0000_0055);
      ring_cycles(1);
      ring_rst_n = 0;
      ring_cycles(8);
      ring_send_queue.delete();

      // a read packet whose first byte arrives in the first cycle after the reset
      ring_rst_n = 1;
      ring_cycles(3);
      ring_received.delete();
      ring_queue_packet(RING_READ, 6'd0, SPEC_REG_MERGE_TIMEOUT, 32'h0);
      ring_cycles(10);
      bench_check(ring_received.size() >= 6 && ring_received[0] == 8'h00 && ring_received[1] == SPEC_REG_MERGE_TIMEOUT
                  && {ring_received[5], ring_received[4], ring_received[3], ring_received[2]} == timeout_before,
                  $sformatf("ring reset: first packet after the reset not served (%0d bytes back)", ring_received.size()));
      expect_register(SPEC_REG_MERGE_TIMEOUT, timeout_before, "ring reset: configuration");
      wait_config("ring reset");

      // a ring reset during a configuration transfer
      ring_write(SPEC_REG_MERGE_TIMEOUT, 32'h18);
      cfg.merge_timeout = 8'h18;
      ring_cycles(1);
      ring_rst_n = 0;
      ring_cycles(6);
      ring_rst_n = 1;
      ring_cycles(2);
      wait_config("ring reset during transfer");
      bench_check(link_downs == 0, "ring reset: the link went down");
      mesh_must_stay_up = 0;
      stop_traffic();
      drain("ring reset", 12000);
      check_credit_balance("ring reset");
      check_counters("ring reset", 1);
    endtask

    task loopback_transaction(logic [TARGETS-1:0] mask, int rts_target, output snp_flit_t snoops [TARGETS]);
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      int waited;
      int found;
      snoops_seen.delete();
      home_transaction(mask, rts_target, 0, 0, addr, txn);
      waited = 0;
      found = 0;
      while (found < $countones(mask) && waited < 3000) begin
        core_cycles(1);
        waited++;
        found = 0;
        foreach (snoops_seen[i]) begin
          if (snoops_seen[i].addr == addr) begin
            snoops[int'(snoops_seen[i].tgt_id[TARGET_BITS-1:0])] = snoops_seen[i];
            found++;
          end
        end
      end
      bench_check(found == $countones(mask), $sformatf("datacheck: %0d of %0d cache snoops looped back", found, $countones(mask)));
    endtask

    task test_datacheck();
      snp_flit_t snoops [TARGETS];
      cache_response_t list [$];
      logic [TARGETS-1:0] mask;
      longint poisoned;
      configure(8'h08, 3'b111);
      counters_baseline();
      partner_loopback = 1;
      cache_auto = 0;
      cache_shuffle = 0;

      // DataCheck error on the half that the only data responder writes
      $display("bench: datacheck error on written half");
      poisoned = home_poisoned_beats;
      mask = '0;
      mask[2] = 1;
      mask[5] = 1;
      loopback_transaction(mask, 5, snoops);
      list.delete();
      list.push_back(make_rsp(snoops[2], RESP_I));
      list.push_back(make_beat(snoops[5], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      list.push_back(make_beat(snoops[5], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 1));
      send_in_order(list, 1);
      drain("datacheck written", 5000);
      bench_check(home_poisoned_beats == poisoned + 1, "datacheck: the home did not get one poisoned beat");

      // Poison on the input beat
      $display("bench: datacheck poison in");
      poisoned = home_poisoned_beats;
      mask = '0;
      mask[9] = 1;
      loopback_transaction(mask, 9, snoops);
      list.delete();
      list.push_back(make_beat(snoops[9], DAT_SNP_RESP_DATA, RESP_UC, 0, '1, 4'b0001, 0));
      list.push_back(make_beat(snoops[9], DAT_SNP_RESP_DATA, RESP_UC, 1, '1, 4'b0000, 0));
      send_in_order(list, 1);
      drain("datacheck poison", 5000);
      bench_check(home_poisoned_beats == poisoned + 1, "datacheck: poison in did not reach the home");

      // DataCheck error on a dropped copy is counted and poisons nothing
      $display("bench: datacheck error on dropped copy");
      poisoned = home_poisoned_beats;
      mask = '0;
      mask[12] = 1;
      mask[20] = 1;
      loopback_transaction(mask, 12, snoops);
      list.delete();
      list.push_back(make_beat(snoops[12], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
      list.push_back(make_beat(snoops[12], DAT_SNP_RESP_DATA, RESP_SC, 1, '1, 0, 0));
      list.push_back(make_beat(snoops[20], DAT_SNP_RESP_DATA, RESP_SD_PD, 0, '1, 0, 1));
      list.push_back(make_beat(snoops[20], DAT_SNP_RESP_DATA, RESP_SD_PD, 1, '1, 0, 0));
      send_in_order(list, 1);
      drain("datacheck dropped", 5000);
      bench_check(home_poisoned_beats == poisoned, "datacheck: a dropped copy poisoned the line");

      // mixed loopback traffic
      cache_auto = 1;
      cache_shuffle = 1;
      cache_data_percent = 60;
      home_percent = 30;
      home_targets_min = 1;
      home_targets_max = 8;
      home_rts_percent = 60;
      traffic(2000);
      stop_traffic();
      drain("datacheck loopback", 12000);
      check_credit_balance("datacheck");
      check_counters("datacheck", 1);

      // Two beats for half 0 and none for half 1. The line's parity row still holds an
      // earlier line's value, so repeat on a few entries.
      $display("bench: datacheck two beats for one half");
      cache_auto = 0;
      cache_shuffle = 0;
      for (int i = 0; i < 4; i++) begin
        poisoned = home_poisoned_beats;
        mask = '0;
        mask[3 + i] = 1;
        mask[24 + i] = 1;
        loopback_transaction(mask, 24 + i, snoops);
        list.delete();
        list.push_back(make_rsp(snoops[3 + i], RESP_I));
        list.push_back(make_beat(snoops[24 + i], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
        list.push_back(make_beat(snoops[24 + i], DAT_SNP_RESP_DATA, RESP_SC, 0, '1, 0, 0));
        send_in_order(list, 1);
        drain("datacheck one half", 5000);
        bench_check(last_cresp.header.poison == 2'b10,
                    $sformatf("datacheck: one half written, poison %02b, expected 10", last_cresp.header.poison));
        bench_check(last_cresp.tail.parity[31:0] == data_check_256(last_cresp.data[0]),
                    $sformatf("datacheck: one half written, d2 parity of half 0 %08h, expected %08h",
                              last_cresp.tail.parity[31:0], data_check_256(last_cresp.data[0])));
        bench_check(home_poisoned_beats == poisoned + 1,
                    $sformatf("datacheck: one half written, the home got %0d poisoned beats, expected 1",
                              home_poisoned_beats - poisoned));
      end
      check_credit_balance("datacheck one half");
      check_counters("datacheck one half", 1);
    endtask

    // the status registers that a power-on reset sets
    task read_status(output logic [31:0] values [8]);
      ring_read(SPEC_REG_CRC_RING, values[0]);
      ring_read(SPEC_REG_RESET_STATUS, values[1]);
      ring_read(SPEC_REG_PROTOCOL_ERRORS, values[2]);
      ring_read(SPEC_REG_OLD_EPOCH_DROPS, values[3]);
      ring_read(SPEC_REG_LATE_RESPONSES, values[4]);
      ring_read(SPEC_REG_DATACHECK_ERRORS, values[5]);
      ring_read(SPEC_REG_PARITY_ERRORS, values[6]);
      ring_read(SPEC_REG_LINK_RESETS, values[7]);
    endtask

    task test_power_on();
      logic [31:0] value;
      logic [7:0] reply [6];
      logic [31:0] first_status [8];
      logic [31:0] again_status [8];
      read_status(first_status);
      bench_check(first_status[0] == 32'hDB && first_status[2] == 0 && first_status[3] == 0 && first_status[4] == 0
                  && first_status[5] == 0 && first_status[6] == 0,
                  "power_on: CRC or counters not at their power-on values after the first reset");
      configure(8'h10, 3'b111);
      start_mixed_traffic();
      cache_delay_min = 20;
      cache_delay_max = 200;
      traffic(1500);
      rx_send_enable[DAT] = 0;
      traffic(200);

      // power-on reset in mid-traffic with the domain resets held too; the mesh and the partner start over
      $display("bench: power-on reset at core cycle %0d", core_cycle);
      stop_traffic();
      core_cycles(1);
      por_n = 0;
      core_rst_n = 0;
      link_rst_n = 0;
      ring_rst_n = 0;
      cfg = reset_config();
      bench_power_reset();
      rx_want_run = 0;
      partner_want_active = 0;
      rx_send_enable[DAT] = 1;
      cache_delay_min = 1;
      cache_delay_max = 24;
      ring_cycles(12);

      // a ring packet whose first byte arrives in the first cycle after the reset
      core_rst_n = 1;
      link_rst_n = 1;
      ring_rst_n = 1;
      por_n = 1;
      rx_want_run = 1;
      partner_want_active = 1;
      ring_cycles(3);
      ring_received.delete();
      ring_queue_packet(RING_READ, 6'd0, SPEC_REG_ID, 32'h0);
      ring_cycles(10);
      bench_check(ring_received.size() >= 6 && {ring_received[5], ring_received[4], ring_received[3], ring_received[2]} == SPEC_ID_VALUE,
                  "power_on: first ring packet after the reset not served");
      bring_up("power_on");

      // reset values
      expect_register(SPEC_REG_CTRL, 32'h7, "power_on");
      expect_register(SPEC_REG_MERGE_TIMEOUT, 32'h20, "power_on");
      expect_register(SPEC_REG_NODE_IDS, 32'h0, "power_on");
      wait_config("power_on");
      bench_check(config_crc(cfg) == 8'hDB, "power_on: reset configuration CRC is not 0xDB");

      // status as after the first power-on reset
      read_status(again_status);
      for (int i = 0; i < 8; i++) begin
        bench_check(again_status[i] == first_status[i],
                    $sformatf("power_on: status register %0d reads %08h after the second power-on reset, %08h after the first",
                              i, again_status[i], first_status[i]));
      end

      // every combiner entry used right after the clear, with the reset node IDs
      counters_baseline();
      partner_vsnp_percent = 100;
      partner_targets_min = 1;
      partner_targets_max = 3;
      home_percent = 20;
      traffic(1500);
      stop_traffic();
      drain("power_on", 12000);
      check_credit_balance("power_on");
      check_counters("power_on", 1);
      ring_forward_in_power_on();
    endtask

    // pass three packets through the ring node while por_n alone is low
    // Each byte must leave one ring cycle after it arrives, unchanged, as in a ring reset.
    task ring_forward_in_power_on();
      logic [7:0] sent [$];
      int forwarded;
      int wrong;
      string first_wrong;
      $display("bench: power_on por_n alone with ring packets");
      por_n = 0;
      cfg = reset_config();
      bench_power_reset();
      rx_want_run = 0;
      partner_want_active = 0;
      ring_cycles(RESET_GRACE);

      // queue a read and a write for this node and a read for a later one
      ring_received.delete();
      ring_queue_packet(RING_READ, 6'd0, SPEC_REG_ID, 32'h0);
      ring_queue_packet(RING_WRITE, 6'd0, SPEC_REG_MERGE_TIMEOUT, 32'h0000_0033);
      ring_queue_packet(RING_READ, 6'd2, SPEC_REG_CTRL, 32'hA5C3_0F96);
      foreach (ring_send_queue[i]) begin
        if (ring_send_queue[i] != RING_IDLE) begin
          sent.push_back(8'(ring_send_queue[i]));
        end
      end

      // compare the outputs with the inputs that they follow, in every cycle
      forwarded = 0;
      wrong = 0;
      for (int cycle = 0; cycle < 24; cycle++) begin
        ring_cycles(1);
        if (ring_out_valid !== ring_in_valid || (ring_in_valid && ring_out_data !== ring_in_data)) begin
          if (wrong == 0) begin
            first_wrong = $sformatf("in %0d %02h, out %0d %02h", ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
          end
          wrong++;
        end else if (ring_out_valid) begin
          forwarded++;
        end
      end
      bench_check(wrong == 0 && forwarded == 18,
                  $sformatf("power_on: with por_n low %0d of 18 ring bytes forwarded, %0d cycles differ (first: %s)",
                            forwarded, wrong, first_wrong));
      bench_check(ring_received.size() == 18 && ring_received == sent,
                  $sformatf("power_on: with por_n low %0d ring bytes came out, 18 sent", ring_received.size()));

      // release and read the reset configuration
      por_n = 1;
      rx_want_run = 1;
      partner_want_active = 1;
      ring_cycles(3);
      bring_up("power_on por_n alone");
      expect_register(SPEC_REG_MERGE_TIMEOUT, 32'h20, "power_on after por_n alone");
      wait_config("power_on after por_n alone");
    endtask

    task test_registers();
      logic [31:0] value;
      logic [7:0] reply [6];
      logic [LINE_ADDR_BITS-1:0] addr;
      logic [TXN_ID_BITS-1:0] txn;
      int deactivations;

      // reset values and the identity
      expect_register(SPEC_REG_ID, SPEC_ID_VALUE, "registers");
      expect_register(SPEC_REG_CTRL, 32'h7, "registers");
      expect_register(SPEC_REG_MERGE_TIMEOUT, 32'h20, "registers");
      expect_register(SPEC_REG_NODE_IDS, 32'h0, "registers");
      expect_register(SPEC_REG_CRC_RING, 32'hDB, "registers");
      ring_read(SPEC_REG_RESET_STATUS, value);
      bench_check(value[7:0] == 8'b0111_1000, $sformatf("registers: RESET_STATUS %02h with the links up, expected 78", value[7:0]));

      // the worked example: CRC 0x5C in all three copies
      ring_write(SPEC_REG_CTRL, 32'h7);
      ring_write(SPEC_REG_MERGE_TIMEOUT, 32'h10);
      ring_write(SPEC_REG_NODE_IDS, 32'h0000_0911);
      cfg.merge_timeout = 8'h10;
      cfg.bridge_node_id = 7'h11;
      cfg.far_quadrant = 2'd2;
      cfg.local_quadrant = 2'd1;
      model.cfg = cfg;
      wait_config("registers example");
      expect_register(SPEC_REG_CRC_CORE, 32'h5C, "registers example");
      expect_register(SPEC_REG_NODE_IDS, 32'h0000_0911, "registers");
      ring_write(SPEC_REG_NODE_IDS, 32'hFFFF_FFFF);
      expect_register(SPEC_REG_NODE_IDS, 32'h0000_0F7F, "registers unlisted bits");
      ring_write(SPEC_REG_NODE_IDS, 32'h0000_0911);

      // read-only, unmapped, other hops, reserved op and short packets
      ring_write(SPEC_REG_ID, 32'h1234_5678);
      expect_register(SPEC_REG_ID, SPEC_ID_VALUE, "registers read-only");
      expect_register(8'h30, 32'h0, "registers unmapped");
      ring_write(8'h30, 32'hFFFF_FFFF);
      expect_register(8'h30, 32'h0, "registers unmapped write");
      ring_packet(RING_WRITE, 6'd3, SPEC_REG_MERGE_TIMEOUT, 32'h44, reply);
      bench_check(reply[0] == {RING_WRITE, 6'd2} && reply[1] == SPEC_REG_MERGE_TIMEOUT && reply[2] == 8'h44,
                  $sformatf("registers: packet for hop 3 came back as %02h %02h %02h", reply[0], reply[1], reply[2]));
      ring_packet(2'b11, 6'd0, SPEC_REG_MERGE_TIMEOUT, 32'h45, reply);
      bench_check(reply[0] == 8'hC0 && reply[2] == 8'h45, $sformatf("registers: reserved op came back as %02h", reply[0]));
      ring_packet(RING_DONE, 6'd0, SPEC_REG_MERGE_TIMEOUT, 32'h46, reply);
      bench_check(reply[0] == 8'h00 && reply[2] == 8'h46, "registers: done packet changed");
      ring_send_queue.push_back(int'({RING_WRITE, 6'd0}));
      ring_send_queue.push_back(int'(SPEC_REG_MERGE_TIMEOUT));
      ring_send_queue.push_back(8'h47);
      ring_send_queue.push_back(RING_IDLE);
      ring_cycles(8);
      expect_register(SPEC_REG_MERGE_TIMEOUT, 32'h10, "registers after a short packet");
      expect_register(SPEC_REG_MERGE_TIMEOUT, 32'h10, "registers after other hops");

      // configuration reaches the units: node IDs and timeout in traffic
      counters_baseline();
      configure(8'h0C, 3'b111);
      start_mixed_traffic();
      traffic(800);
      stop_traffic();
      drain("registers node ids", 12000);

      // merging off
      configure(8'h0C, 3'b011);
      home_transaction(random_mask(3), -1, 0, 0, addr, txn);
      drain("registers merge off", 5000);
      bench_check(vsnps_per_key.exists(key_of(homes[0], txn)) && vsnps_per_key[key_of(homes[0], txn)] == 3,
                  "registers: merge_enable 0 did not send one vector snoop per snoop");

      // bridge_enable 0 stops new SNP credits while RSP and DAT credits still flow
      $display("bench: registers bridge_enable 0");
      ring_write(SPEC_REG_CTRL, 32'h6);
      cfg.bridge_enable = 0;
      cfg.merge_enable = 1;
      wait_config("bridge_enable 0");
      begin
        int grants_before [3];
        for (int c = 0; c < 3; c++) begin
          grants_before[c] = rx_credit_grants[c];
        end
        partner_vsnp_percent = 20;
        home_transaction(random_mask(8), -1, 0, 1, addr, txn);
        core_cycles(300);
        partner_vsnp_percent = 0;
        bench_check(rx_credits[SNP] == 0 && home_queue.size() == 4 && rx_credit_grants[SNP] == grants_before[SNP],
                    $sformatf("registers: with bridge_enable 0 the mesh got %0d new SNP credits and sent %0d of 8 snoops",
                              rx_credit_grants[SNP] - grants_before[SNP], 8 - home_queue.size()));
        bench_check(rx_credit_grants[RSP] > grants_before[RSP] && mesh_tx_linkactivereq && mesh_rx_linkactiveack,
                    "registers: with bridge_enable 0 RSP credits or the mesh links stopped");
      end
      ring_write(SPEC_REG_CTRL, 32'h7);
      cfg.bridge_enable = 1;
      drain("registers bridge_enable", 12000);
      configure(8'h0C, 3'b111);
      start_mixed_traffic();
      traffic(500);
      stop_traffic();
      drain("registers enable", 12000);
      check_credit_balance("registers");
      check_counters("registers", 1);
      scan_clock_phase();
      counter_reads_while_moving();
      register_map_sweep("registers");
    endtask

    // read every ring address once traffic has drained: each register of the map reads
    // its expected value and every other address reads 0
    task register_map_sweep(string where);
      logic [31:0] value;
      logic [31:0] expected;
      int wrong;
      int nonzero;
      string first_wrong;
      ring_cycles(12);
      wrong = 0;
      nonzero = 0;
      for (int address = 0; address < 256; address++) begin
        case (8'(address))
          SPEC_REG_ID:               expected = SPEC_ID_VALUE;
          SPEC_REG_CTRL:             expected = {29'h0, cfg.merge_enable, cfg.link_enable, cfg.bridge_enable};
          SPEC_REG_MERGE_TIMEOUT:    expected = {24'h0, cfg.merge_timeout};
          SPEC_REG_NODE_IDS:         expected = {20'h0, cfg.far_quadrant, cfg.local_quadrant, 1'b0, cfg.bridge_node_id};
          SPEC_REG_CRC_RING,
          SPEC_REG_CRC_CORE,
          SPEC_REG_CRC_LINK:         expected = {24'h0, config_crc(cfg)};
          SPEC_REG_RESET_STATUS:     expected = 32'h78;
          SPEC_REG_PROTOCOL_ERRORS:  expected = 32'(base_protocol_errors + model.expected_protocol_errors);
          SPEC_REG_OLD_EPOCH_DROPS:  expected = 32'(base_old_epoch_drops + model.expected_old_epoch_drops);
          SPEC_REG_LATE_RESPONSES:   expected = 32'(base_late_responses + model.expected_late_flits);
          SPEC_REG_DATACHECK_ERRORS: expected = 32'(base_datacheck_errors + model.expected_datacheck_errors);
          SPEC_REG_PARITY_ERRORS:    expected = 32'(corrupt_parity_sent);
          SPEC_REG_LINK_RESETS:      expected = 32'(base_link_resets + link_downs);
          default:                   expected = 32'h0;
        endcase
        if (expected != 0) begin
          nonzero++;
        end
        ring_read(8'(address), value);
        if (value != expected) begin
          if (wrong == 0) begin
            first_wrong = $sformatf("%02h reads %08h, expected %08h", address, value, expected);
          end
          wrong++;
        end
      end
      $display("bench: %s register map sweep, 256 addresses, %0d expected nonzero", where, nonzero);
      bench_check(wrong == 0, $sformatf("%s: %0d of 256 ring addresses read wrong (first: %s)", where, wrong, first_wrong));
    endtask

    // read PROTOCOL_ERRORS back to back while snoops for another quadrant arrive every core cycle
    // A read that mixes two snapshots jumps ahead of the events sent or falls back.
    task counter_reads_while_moving();
      snp_flit_t s;
      logic [31:0] value;
      int previous;
      int sent_so_far;
      int reads;
      int wrong;
      string first_wrong;
      longint start_cycle;
      $display("bench: registers counter reads while it moves");
      counters_baseline();
      start_cycle = core_cycle;

      // queue the snoops, each a protocol error
      s = '0;
      s.src_id = homes[0];
      s.opcode = 5'd1;
      for (int i = 0; i < MOVING_COUNTER_EVENTS; i++) begin
        s.txn_id = TXN_ID_BITS'(i);
        s.addr = LINE_ADDR_BITS'(i);
        s.tgt_id = {cfg.far_quadrant ^ 2'b01, 5'(i)};
        home_queue.push_back(s);
        home_ready.push_back(core_cycle);
        home_kind.push_back(HOME_FOREIGN);
      end

      // read until the last snoop has been sent
      previous = base_protocol_errors + model.expected_protocol_errors;
      reads = 0;
      wrong = 0;
      while (home_queue.size() > 0) begin
        ring_read(SPEC_REG_PROTOCOL_ERRORS, value);
        sent_so_far = base_protocol_errors + model.expected_protocol_errors;
        if (int'(value) < previous || int'(value) > sent_so_far) begin
          if (wrong == 0) begin
            first_wrong = $sformatf("read %0d gave %04h after %04h with %04h events sent", reads, value, previous, sent_so_far);
          end
          wrong++;
        end
        previous = int'(value);
        reads++;
      end
      $display("bench: registers %0d reads of a moving counter, %0d events in %0d core cycles", reads, MOVING_COUNTER_EVENTS,
               core_cycle - start_cycle);
      bench_check(wrong == 0, $sformatf("registers: %0d of %0d reads of a moving counter out of order (first: %s)",
                                        wrong, reads, first_wrong));
      drain("registers moving counter", 3000);
      check_counters("registers moving counter", 1);
    endtask

    // traffic with every domain on scan_clk
    // The functional clocks are parked high and scan_clk is high whenever test_mode
    // changes, so the switch makes no edge at any domain root.
    task scan_clock_phase();
      longint pass_before;
      longint flits_before;
      longint vsnps_before;
      longint snoops_before;
      int credits_before;
      $display("bench: test mode with scan_clk at %.1f ns", SCAN_PERIOD);
      functional_stopped = 1;
      #(ring_period + SCAN_PERIOD);
      bench_check(core_clk && link_clk && ring_clk && scan_clk, "test mode: clocks not parked high");
      test_mode = 1;
      scan_en = 0;
      scan_clocking = 1;
      scan_running = 1;
      core_cycles(4);
      pass_before = pass_checks;
      flits_before = dut_flits;
      vsnps_before = partner_vsnps_sent;
      snoops_before = cache_snoops;
      credits_before = rx_credit_grants[SNP];

      // core, link and ring in scan_clk cycles
      expect_register(SPEC_REG_ID, SPEC_ID_VALUE, "test mode");
      expect_register(SPEC_REG_CRC_LINK, {24'h0, config_crc(cfg)}, "test mode");
      start_mixed_traffic();
      traffic(400);
      stop_traffic();
      drain("test mode", 6000);
      bench_check(pass_checks - pass_before >= 400,
                  $sformatf("test mode: %0d pass-through checks", pass_checks - pass_before));
      bench_check(dut_flits > flits_before && partner_vsnps_sent > vsnps_before,
                  $sformatf("test mode: %0d flits on link_tx_valid and %0d vector snoops from the partner",
                            dut_flits - flits_before, partner_vsnps_sent - vsnps_before));
      bench_check(cache_snoops > snoops_before && rx_credit_grants[SNP] > credits_before,
                  "test mode: no snoop to the caches or no SNP credit to the homes");

      // back to the functional clocks
      scan_running = 0;
      #(SCAN_PERIOD);
      scan_clocking = 0;
      bench_check(scan_clk && core_clk && link_clk && ring_clk, "test mode: clocks not parked high at the end");
      test_mode = 0;
      functional_stopped = 0;
      core_cycles(4);
      start_mixed_traffic();
      traffic(400);
      stop_traffic();
      drain("after test mode", 12000);
      check_credit_balance("after test mode");
      check_counters("after test mode", 1);
    endtask

    task test_random();
      configure(8'(8 + random.below(40)), 3'b111);
      counters_baseline();
      home_percent = 30;
      home_targets_min = 1;
      home_targets_max = 32;
      home_queue_limit = 24;
      partner_vsnp_percent = 30;
      partner_targets_min = 1;
      partner_targets_max = 32;
      cache_data_percent = 40;
      cache_partial_percent = 5;
      answer_data_percent = 40;
      answer_partial_percent = 8;
      answer_poison_percent = 8;
      cache_err_percent = 5;
      answer_err_percent = 5;
      order_start();
      // a data response needs two DAT credits, so the mesh grants at least two
      for (int step = 0; step < 150; step++) begin
        for (int c = 0; c < 3; c++) begin
          tx_grant_enable[c] = !random.chance(25);
          tx_credit_limit[c] = ((c == DAT) ? 2 : 1) + random.below(MESH_CREDIT_MAX - 1);
        end
        partner_grant_enable = !random.chance(15);
        cache_shuffle = random.chance(70);
        traffic(40);
      end
      for (int c = 0; c < 3; c++) begin
        tx_grant_enable[c] = 1;
      end
      partner_grant_enable = 1;
      stop_traffic();
      drain("random", 12000);
      order_check("random");
      check_credit_balance("random");
      check_counters("random", 1);
    endtask

    // the run named by +test
    task run();
      power_on_reset(3);
      bring_up("start");
      case (test_name)
        "workload": test_workload();
        "merge_pipeline": test_merge_pipeline();
        "combiner_data": test_combiner_data();
        "both_directions": test_both_directions();
        "core_reset": test_core_reset();
        "link_reset": test_link_reset();
        "ring_reset": test_ring_reset();
        "datacheck": test_datacheck();
        "partner_reset": test_partner_reset();
        "power_on": test_power_on();
        "registers": test_registers();
        "random": test_random();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  // -------------------------------------------------------------------------
  // main sequence
  // -------------------------------------------------------------------------

  bench_sequence tests;

  initial begin
    watchdog_ns = 200000;
    #0.01;
    bench_defaults();
    fork
      begin
        #(watchdog_ns * 1ns);
        bench_fail($sformatf("watchdog expired after %0d ns in test %s", watchdog_ns, test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    tests = new();
    tests.run();
    end_run();
  end

  // A run stops at the first hang, so a failing design costs little time.
  function automatic void end_run();
    $display("bench: %0d checks, %0d core cycles, %0d pass-through checks, %0d home answers (%0d errors), %0d combined responses",
             check_count, core_cycle, pass_checks, model.near_answers, model.error_answers, model.cresp_count);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d failures", fail_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
