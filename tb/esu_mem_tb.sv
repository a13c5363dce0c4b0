module esu_mem_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int NODES = 2048;
  localparam int LATENCY = 6;
  localparam int RING = 16;
  localparam int RETRY = 0;
  localparam int FRESH = 1;
  localparam int REPORT_LIMIT = 20;

  // clock and reset
  real period_ns = 0.9375;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // lane issue registers and the load stage's write register
  logic [3:0] gather_req_valid = '0;
  logic [3:0] gather_req_retry = '0;
  logic [3:0] gather_req_pass2 = '0;
  logic [43:0] gather_req_node = '0;
  logic wr_valid = 1'b0;
  logic [10:0] wr_node = '0;
  logic [191:0] wr_data = '0;
  wire [3:0] gather_rsp_grant;
  wire [767:0] gather_rsp_data;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  esu_mem dut (
    .clk(clk),
    .rst_n(rst_n),
    .gather_req_valid(gather_req_valid),
    .gather_req_retry(gather_req_retry),
    .gather_req_pass2(gather_req_pass2),
    .gather_req_node(gather_req_node),
    .gather_rsp_grant(gather_rsp_grant),
    .gather_rsp_data(gather_rsp_data),
    .wr_valid(wr_valid),
    .wr_node(wr_node),
    .wr_data(wr_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // next values, set between edges by the runs
  logic [3:0] next_valid = '0;
  logic [3:0] next_retry = '0;
  logic [3:0] next_pass2 = '0;
  logic [10:0] next_node [LANES];
  logic next_write = 1'b0;
  logic [10:0] next_write_node = '0;
  logic [191:0] next_write_data = '0;
  logic next_rst_n = 1'b0;
  logic [3:0] next_expect_set = '0;
  logic [3:0] next_expect_grant = '0;
  logic [3:0] next_expect_data = '0;
  logic [191:0] next_expect_word [LANES];
  logic next_drop = 1'b0;

  // bench side of each launch, registered with the issue registers
  logic [3:0] launch_expect_set = '0;
  logic [3:0] launch_expect_grant = '0;
  logic [3:0] launch_expect_data = '0;
  logic [191:0] launch_expect_word [LANES];
  logic launch_drop = 1'b0;

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      gather_req_valid[k] <= next_valid[k];
      if (next_valid[k]) begin
        gather_req_retry[k] <= next_retry[k];
        gather_req_pass2[k] <= next_pass2[k];
        gather_req_node[11*k +: 11] <= next_node[k];
      end else begin
        gather_req_retry[k] <= 1'($urandom);
        gather_req_pass2[k] <= 1'($urandom);
        gather_req_node[11*k +: 11] <= 11'($urandom);
      end
    end
    wr_valid <= next_write;
    wr_node <= next_write ? next_write_node : 11'($urandom);
    wr_data <= next_write ? next_write_data : random_word();
    rst_n <= next_rst_n;
    launch_expect_set <= next_expect_set;
    launch_expect_grant <= next_expect_grant;
    launch_expect_data <= next_expect_data;
    launch_expect_word <= next_expect_word;
    launch_drop <= next_drop;
    next_valid = '0;
    next_write = 1'b0;
    next_expect_set = '0;
    next_expect_data = '0;
    next_drop = 1'b0;
  end

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int i = 0; i < 6; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // shadow of the loaded nodes
  logic [191:0] shadow [NODES];
  bit loaded [NODES];

  // launch history, indexed by launch edge
  bit [3:0] history_valid [RING];
  bit [3:0] history_retry [RING];
  bit [3:0] history_pass2 [RING];
  bit [10:0] history_node [RING][LANES];
  logic [191:0] history_word [RING][LANES];
  bit [3:0] history_known [RING];
  bit history_write [RING];
  bit [10:0] history_write_node [RING];
  bit [3:0] history_expect_set [RING];
  bit [3:0] history_expect_grant [RING];
  bit [3:0] history_expect_data [RING];
  logic [191:0] history_expect_word [RING][LANES];
  bit history_drop [RING];
  int history_epoch [RING];

  // round-robin pointers as the bench has learnt them
  int pointer [BANKS][2];
  bit pointer_known [BANKS][2];
  int model_epoch = 0;
  int epoch = 0;

  // lane response registers and the lane retry model
  logic [3:0] lane_grant = '0;
  logic [191:0] lane_data [LANES];
  logic [3:0] lane_grant_sample;
  logic [191:0] lane_data_sample [LANES];
  bit [3:0] refused = '0;
  bit [10:0] refused_node [LANES];
  bit [3:0] refused_pass2 = '0;

  longint edge_count = 0;
  longint check_from = 0;
  int edges_out_of_reset = 0;
  longint watchdog_edges = 100000;
  int errors = 0;
  int grants = 0;
  int refusals = 0;
  int retry_grants = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL edge %0d: %s", edge_count, text);
  endfunction

  function automatic string outcome_name(bit grant);
    if (grant)
      return "a grant";
    return "a refusal";
  endfunction

  function automatic void forget_pointers();
    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < 2; c++)
        pointer_known[b][c] = 1'b0;
  endfunction

  // arbitration and data of one launch, at its lane response edge
  function automatic void check_launch(int slot);
    bit [3:0] valid;
    bit [3:0] observed;
    bit [3:0] contenders;
    bit [3:0] winners;
    int bank;
    int class_id;
    int expected;
    int winner;

    valid = history_valid[slot];
    observed = lane_grant_sample;

    if (history_epoch[slot] != model_epoch) begin
      forget_pointers();
      model_epoch = history_epoch[slot];
    end

    if (history_drop[slot]) begin
      if (observed != 0)
        fail($sformatf("grant %b for gathers dropped by the reset", observed));
      return;
    end

    for (int k = 0; k < LANES; k++)
      if (!valid[k] && observed[k])
        fail($sformatf("lane %0d granted with no gather six edges earlier", k));

    // directed expectations
    for (int k = 0; k < LANES; k++)
      if (history_expect_set[slot][k] && valid[k] && observed[k] != history_expect_grant[slot][k])
        fail($sformatf("lane %0d node %0d expected %s", k, history_node[slot][k],
                       outcome_name(history_expect_grant[slot][k])));

    for (bank = 0; bank < BANKS; bank++) begin
      contenders = '0;
      for (int k = 0; k < LANES; k++)
        if (valid[k] && history_node[slot][k][2:0] == 3'(bank))
          contenders[k] = 1'b1;
      if (contenders == 0)
        continue;

      // a load write takes the bank
      if (history_write[slot] && history_write_node[slot][2:0] == 3'(bank)) begin
        if ((observed & contenders) != 0)
          fail($sformatf("bank %0d granted %b against a load write", bank, observed & contenders));
        refusals += $countones(contenders);
        continue;
      end

      // retries, then fresh gathers
      winners = contenders & history_retry[slot];
      class_id = RETRY;
      if (winners == 0) begin
        winners = contenders;
        class_id = FRESH;
      end

      if ($countones(observed & contenders) != 1) begin
        fail($sformatf("bank %0d asked by %b granted %b", bank, contenders, observed & contenders));
        continue;
      end
      winner = 0;
      for (int k = 0; k < LANES; k++)
        if (observed[k] && contenders[k])
          winner = k;
      if (!winners[winner]) begin
        fail($sformatf("bank %0d granted lane %0d of %s class over %b", bank, winner,
                       class_id == RETRY ? "fresh" : "retry", winners));
        continue;
      end
      if (pointer_known[bank][class_id]) begin
        expected = -1;
        for (int i = 0; i < LANES; i++)
          if (expected < 0 && winners[(pointer[bank][class_id] + i) % LANES])
            expected = (pointer[bank][class_id] + i) % LANES;
        if (expected != winner)
          fail($sformatf("bank %0d %s class: round robin gives lane %0d, granted lane %0d",
                         bank, class_id == RETRY ? "retry" : "fresh", expected, winner));
      end
      pointer[bank][class_id] = (winner + 1) % LANES;
      pointer_known[bank][class_id] = 1'b1;
      grants++;
      refusals += $countones(contenders) - 1;
      if (class_id == RETRY)
        retry_grants++;
    end

    // data of the granted gathers
    for (int k = 0; k < LANES; k++) begin
      if (!(valid[k] && observed[k] && history_known[slot][k]))
        continue;
      if (lane_data_sample[k][191:128] !== history_word[slot][k][191:128])
        fail($sformatf("lane %0d node %0d terms %h, expected %h", k, history_node[slot][k],
                       lane_data_sample[k][191:128], history_word[slot][k][191:128]));
      if (history_pass2[slot][k] && lane_data_sample[k][127:0] !== history_word[slot][k][127:0])
        fail($sformatf("lane %0d node %0d features %h, expected %h", k, history_node[slot][k],
                       lane_data_sample[k][127:0], history_word[slot][k][127:0]));
    end

    for (int k = 0; k < LANES; k++)
      if (history_expect_data[slot][k] && valid[k] && observed[k] &&
          lane_data_sample[k] !== history_expect_word[slot][k])
        fail($sformatf("lane %0d node %0d word %h, expected %h", k, history_node[slot][k],
                       lane_data_sample[k], history_expect_word[slot][k]));

    // refusals go back to the lane
    for (int k = 0; k < LANES; k++)
      if (valid[k] && !observed[k]) begin
        refused[k] = 1'b1;
        refused_node[k] = history_node[slot][k];
        refused_pass2[k] = history_pass2[slot][k];
      end
  endfunction

  // monitor: lane response registers, launch history and shadow
  always @(posedge clk) begin
    int slot;
    edge_count++;

    lane_grant_sample = gather_rsp_grant;
    for (int k = 0; k < LANES; k++)
      lane_data_sample[k] = gather_rsp_data[192*k +: 192];

    // the response register loads only for a grant, so the data holds through every other cycle
    if (check_from > 0 && edges_out_of_reset > 3)
      for (int k = 0; k < LANES; k++)
        if (!gather_rsp_grant[k] && lane_data_sample[k] !== lane_data[k])
          fail($sformatf("lane %0d response data changed from %h to %h with no grant", k, lane_data[k],
                         lane_data_sample[k]));
    edges_out_of_reset = rst_n ? edges_out_of_reset + 1 : 0;

    lane_grant <= gather_rsp_grant;
    for (int k = 0; k < LANES; k++)
      lane_data[k] <= gather_rsp_data[192*k +: 192];

    refused = '0;
    if (check_from > 0 && edge_count >= check_from + 2) begin
      if (!$isunknown(gather_rsp_grant))
        check_launch(int'((edge_count - LATENCY) % RING));
      else
        fail($sformatf("grant unknown: %b", gather_rsp_grant));
    end

    // the issue registers hold what was launched at the previous edge
    slot = int'((edge_count - 1) % RING);
    history_valid[slot] = gather_req_valid;
    history_retry[slot] = gather_req_retry;
    history_pass2[slot] = gather_req_pass2;
    history_known[slot] = '0;
    for (int k = 0; k < LANES; k++) begin
      history_node[slot][k] = gather_req_node[11*k +: 11];
      history_word[slot][k] = shadow[gather_req_node[11*k +: 11]];
      history_known[slot][k] = loaded[gather_req_node[11*k +: 11]];
    end
    history_write[slot] = wr_valid;
    history_write_node[slot] = wr_node;
    history_expect_set[slot] = launch_expect_set;
    history_expect_grant[slot] = launch_expect_grant;
    history_expect_data[slot] = launch_expect_data;
    for (int k = 0; k < LANES; k++)
      history_expect_word[slot][k] = launch_expect_word[k];
    history_drop[slot] = launch_drop;
    history_epoch[slot] = epoch;

    // A write launched at edge t reaches the write input register at t + 1
    // and the SRAM at t + 3. A gather launched at t + 1 reads at t + 4 and
    // sees it, one launched at t meets it in arbitration and is refused, and
    // one launched earlier reads the old word.
    if (wr_valid) begin
      shadow[wr_node] = wr_data;
      loaded[wr_node] = 1'b1;
    end

    if (edge_count > watchdog_edges) begin
      fail("watchdog expired");
      conclude();
    end
  end

  // stimulus tasks

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic gather(int lane, int node, bit pass2, bit retry);
    next_valid[lane] = 1'b1;
    next_node[lane] = 11'(node);
    next_pass2[lane] = pass2;
    next_retry[lane] = retry;
  endtask

  task automatic expect_outcome(int lane, bit grant);
    next_expect_set[lane] = 1'b1;
    next_expect_grant[lane] = grant;
  endtask

  task automatic expect_word(int lane, logic [191:0] word);
    next_expect_data[lane] = 1'b1;
    next_expect_word[lane] = word;
  endtask

  task automatic load(int node, logic [191:0] data);
    next_write = 1'b1;
    next_write_node = 11'(node);
    next_write_data = data;
  endtask

  task automatic load_all();
    for (int n = 0; n < NODES; n++) begin
      load(n, random_word());
      tick();
    end
  endtask

  task automatic start();
    forget_pointers();
    next_rst_n = 1'b0;
    idle(10);
    next_rst_n = 1'b1;
    tick();
    check_from = edge_count;
    idle(2);
  endtask

  task automatic drain();
    idle(LATENCY + 4);
  endtask

  task automatic conclude();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d mismatches", errors);
      $error("esu_mem_tb: %0d mismatches", errors);
    end
    $finish;
  endtask

  function automatic int node_in_bank(int bank);
    return (int'($urandom_range(255)) << 3) | bank;
  endfunction

  // runs

  task automatic run_latency();
    int latency_min = 1000;
    int latency_max = 0;
    int launched;
    int latency;
    int table_latency[LANES][BANKS];
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        for (int p = 0; p < 2; p++) begin
          gather(k, node_in_bank(b), 1'(p), 1'b0);
          expect_outcome(k, 1'b1);
          launched = int'(edge_count) + 1;
          tick();
          latency = -1;
          for (int i = 0; i < 3 * LATENCY && latency < 0; i++) begin
            if (lane_grant[k])
              latency = int'(edge_count) - launched;
            else
              tick();
          end
          if (latency < 0) begin
            fail($sformatf("bank %0d lane %0d: no grant within %0d cycles", b, k, 3 * LATENCY));
            continue;
          end
          if (latency != LATENCY)
            fail($sformatf("bank %0d lane %0d: latency %0d cycles", b, k, latency));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (p == 0 || latency > table_latency[k][b])
            table_latency[k][b] = latency;
          idle(2);
        end
      end
    end
    for (int k = 0; k < LANES; k++)
      $display("LATENCY lane %0d banks 0-7: %0d %0d %0d %0d %0d %0d %0d %0d", k,
               table_latency[k][0], table_latency[k][1], table_latency[k][2], table_latency[k][3],
               table_latency[k][4], table_latency[k][5], table_latency[k][6], table_latency[k][7]);
    $display("FIGURE gather_latency_max %0d", latency_max);
    $display("FIGURE gather_latency_min %0d", latency_min);
  endtask

  task automatic run_conflicts();
    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int set = 3; set < 16; set++) begin
          if ($countones(4'(set)) < 2)
            continue;
          for (int k = 0; k < LANES; k++)
            if (set[k])
              gather(k, node_in_bank(b), 1'($urandom), round[0]);
          tick();
          idle(round >= 2 ? 0 : 1);
        end
      end
    end
    drain();
    if (refusals == 0)
      fail("no refusal seen");
  endtask

  task automatic run_retry();
    int fresh_lane;
    for (int round = 0; round < 8; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < LANES; k++) begin
          // one retry against one to three fresh gathers
          for (int others = 1; others < 8; others++) begin
            gather(k, node_in_bank(b), 1'($urandom), 1'b1);
            expect_outcome(k, 1'b1);
            for (int i = 1; i < LANES; i++)
              if (others[i - 1]) begin
                fresh_lane = (k + i) % LANES;
                gather(fresh_lane, node_in_bank(b), 1'($urandom), 1'b0);
                expect_outcome(fresh_lane, 1'b0);
              end
            tick();
          end
        end
      end
    end
    drain();
  endtask

  task automatic run_load();
    int other;
    for (int round = 0; round < 6; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int set = 1; set < 16; set++) begin
          load(node_in_bank(b), random_word());
          for (int k = 0; k < LANES; k++)
            if (set[k]) begin
              gather(k, node_in_bank(b), 1'($urandom), 1'($urandom));
              expect_outcome(k, 1'b0);
            end else if (round[0]) begin
              // other banks are served as usual
              other = (b + 1 + k) % BANKS;
              gather(k, node_in_bank(other), 1'($urandom), 1'($urandom));
              expect_outcome(k, 1'b1);
            end
          tick();
        end
      end
    end
    drain();
  endtask

  // four grants in a row on one bank and class, all four lanes asking
  task automatic run_fairness();
    int order [2][$];
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < 2; c++)
        order[c].delete();
      for (int cycle = 0; cycle < 48; cycle++) begin
        for (int k = 0; k < LANES; k++)
          gather(k, node_in_bank(b), 1'($urandom), (cycle % 3) == 0);
        tick();
        if (cycle >= LATENCY) begin
          // the capture of this edge answers the launch six edges ago
          for (int k = 0; k < LANES; k++)
            if (lane_grant[k])
              order[((cycle - LATENCY) % 3) == 0 ? RETRY : FRESH].push_back(k);
        end
      end
      drain();
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i + LANES <= order[c].size(); i++) begin
          bit [3:0] lanes_seen = '0;
          for (int j = 0; j < LANES; j++)
            lanes_seen[order[c][i + j]] = 1'b1;
          if (lanes_seen != 4'hf)
            fail($sformatf("bank %0d %s class: grants %p are not a rotation", b,
                           c == RETRY ? "retry" : "fresh", order[c]));
        end
      end
      // two lanes asking alternate
      order[FRESH].delete();
      for (int cycle = 0; cycle < 16 + LATENCY; cycle++) begin
        if (cycle < 16) begin
          gather(b % LANES, node_in_bank(b), 1'b1, 1'b0);
          gather((b + 2) % LANES, node_in_bank(b), 1'b0, 1'b0);
        end
        tick();
        if (cycle >= LATENCY)
          for (int k = 0; k < LANES; k++)
            if (lane_grant[k])
              order[FRESH].push_back(k);
      end
      for (int i = 1; i < order[FRESH].size(); i++)
        if (order[FRESH][i] == order[FRESH][i - 1])
          fail($sformatf("bank %0d: lane %0d granted twice in a row against another lane",
                         b, order[FRESH][i]));
      drain();
    end
  endtask

  task automatic run_integrity();
    int bank;
    // every node in both passes, four consecutive nodes a cycle
    for (int p = 0; p < 2; p++) begin
      for (int step = 0; step < NODES / 4; step++) begin
        for (int k = 0; k < LANES; k++) begin
          gather((k + step + p) % LANES, 4 * step + k, 1'(p), 1'b0);
          expect_outcome((k + step + p) % LANES, 1'b1);
        end
        tick();
      end
    end
    drain();

    // reloads into the banks that no lane reads this cycle
    for (int step = 0; step < 6000; step++) begin
      bit [7:0] busy = '0;
      for (int k = 0; k < LANES; k++) begin
        bank = (step + 2 * k + (step / 7)) % BANKS;
        if ($urandom_range(3) != 0) begin
          gather(k, node_in_bank(bank), 1'($urandom), 1'b0);
          expect_outcome(k, 1'b1);
          busy[bank] = 1'b1;
        end
      end
      if ($urandom_range(1) == 0) begin
        bank = $urandom_range(BANKS - 1);
        if (!busy[bank])
          load(node_in_bank(bank), random_word());
      end
      tick();
    end
    drain();
  endtask

  task automatic run_idle();
    for (int step = 0; step < 4000; step++) begin
      if ($urandom_range(7) == 0)
        gather($urandom_range(LANES - 1), $urandom_range(NODES - 1), 1'($urandom), 1'($urandom));
      if ($urandom_range(2) == 0)
        load($urandom_range(NODES - 1), random_word());
      tick();
    end
    drain();
  endtask

  // load at edge s, gather of the same node at edge s + offset
  task automatic run_visibility();
    logic [191:0] old_word;
    logic [191:0] new_word;
    logic [191:0] last_word;
    int node;
    int lane;
    int neighbour;
    for (int round = 0; round < 64; round++) begin
      for (int offset = -3; offset <= 4; offset++) begin
        node = $urandom_range(NODES - 1);
        lane = $urandom_range(LANES - 1);
        neighbour = (lane + 1) % LANES;
        old_word = shadow[node];
        new_word = random_word();
        for (int t = -3; t <= 4; t++) begin
          if (t == 0)
            load(node, new_word);
          if (t == offset) begin
            gather(lane, node, 1'b1, 1'($urandom));
            if (offset < 0)
              expect_word(lane, old_word);
            else if (offset > 0)
              expect_word(lane, new_word);
            // in the write's own cycle the bank belongs to the load
            expect_outcome(lane, offset != 0);
            if (offset == 0) begin
              gather(neighbour, (node + 8 * (1 + $urandom_range(254))) % NODES, 1'b1, 1'b1);
              expect_outcome(neighbour, 1'b0);
              gather((lane + 2) % LANES, (node + 1 + $urandom_range(6)) % NODES, 1'b1, 1'b0);
              expect_outcome((lane + 2) % LANES, 1'b1);
            end
          end
          tick();
        end
        drain();
      end
    end

    // two writes to one node on consecutive edges
    for (int round = 0; round < 32; round++) begin
      node = $urandom_range(NODES - 1);
      lane = $urandom_range(LANES - 1);
      load(node, random_word());
      tick();
      last_word = random_word();
      load(node, last_word);
      gather(lane, node, 1'b1, 1'b0);
      expect_outcome(lane, 1'b0);
      tick();
      gather(lane, node, 1'b1, 1'b0);
      expect_outcome(lane, 1'b1);
      expect_word(lane, last_word);
      tick();
      drain();
    end
  endtask

  // a gather refused by a load write goes again in the cycle after the
  // refusal, against fresh gathers and, every other round, a second write
  task automatic run_load_retry();
    logic [191:0] word;
    int node;
    int lane;
    int bank;
    int waited;
    for (int round = 0; round < 128; round++) begin
      node = $urandom_range(NODES - 1);
      bank = node % BANKS;
      lane = $urandom_range(LANES - 1);
      word = random_word();
      load(node, word);
      gather(lane, node, 1'b1, 1'b0);
      expect_outcome(lane, 1'b0);
      tick();
      for (int attempt = 0; attempt < 2; attempt++) begin
        waited = 0;
        while (!refused[lane] && waited < 3 * LATENCY) begin
          tick();
          waited++;
        end
        if (!refused[lane]) begin
          fail($sformatf("lane %0d node %0d: refusal never arrived", lane, node));
          break;
        end
        gather(lane, node, 1'b1, 1'b1);
        for (int i = 1; i < LANES; i++) begin
          gather((lane + i) % LANES, node_in_bank(bank), 1'($urandom), 1'b0);
          expect_outcome((lane + i) % LANES, 1'b0);
        end
        if (attempt == 0 && round[0]) begin
          load((node + 8 * (1 + $urandom_range(254))) % NODES, random_word());
          expect_outcome(lane, 1'b0);
        end else begin
          expect_outcome(lane, 1'b1);
          expect_word(lane, word);
          tick();
          break;
        end
        tick();
      end
      drain();
    end
  endtask

  // lanes issue refused gathers again in the next cycle, with the retry flag
  task automatic lane_traffic(int cycles, int busy_percent, int load_percent, int hot_percent);
    int hot_bank;
    hot_bank = $urandom_range(BANKS - 1);
    for (int step = 0; step < cycles; step++) begin
      if (step % 256 == 0)
        hot_bank = $urandom_range(BANKS - 1);
      for (int k = 0; k < LANES; k++) begin
        if (refused[k])
          gather(k, refused_node[k], refused_pass2[k], 1'b1);
        else if ($urandom_range(99) < busy_percent) begin
          if ($urandom_range(99) < hot_percent)
            gather(k, node_in_bank(hot_bank), 1'($urandom), 1'b0);
          else
            gather(k, $urandom_range(NODES - 1), 1'($urandom), 1'b0);
        end
      end
      if ($urandom_range(99) < load_percent)
        load($urandom_range(NODES - 1), random_word());
      tick();
    end
  endtask

  task automatic run_random();
    lane_traffic(8000, 90, 10, 30);
    lane_traffic(4000, 40, 40, 10);
    lane_traffic(8000, 100, 5, 60);
    drain();
    if (retry_grants == 0)
      fail("no retry was granted");
  endtask

  // gathers in flight when rst_n falls are dropped; the launches next to
  // the window stay idle because a registered reset may take one edge more
  task automatic run_reset();
    for (int round = 0; round < 8; round++) begin
      lane_traffic(300 + $urandom_range(200), 90, 10, 30);
      idle(1);
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < LANES; k++)
          gather(k, $urandom_range(NODES - 1), 1'($urandom), 1'($urandom));
        next_drop = 1'b1;
        tick();
      end
      next_rst_n = 1'b0;
      for (int i = 0; i <= round % 3; i++) begin
        for (int k = 0; k < LANES; k++)
          gather(k, $urandom_range(NODES - 1), 1'($urandom), 1'($urandom));
        next_drop = 1'b1;
        tick();
      end
      next_rst_n = 1'b1;
      epoch++;
      tick();
    end
    lane_traffic(500, 90, 10, 30);
    drain();
  endtask

  initial begin
    string test;
    int seed;
    for (int k = 0; k < LANES; k++) begin
      next_node[k] = '0;
      next_expect_word[k] = '0;
    end
    for (int n = 0; n < NODES; n++)
      loaded[n] = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "random";

    start();
    if (test != "latency" && test != "conflicts" && test != "retry" && test != "fairness")
      load_all();

    case (test)
      "latency": run_latency();
      "conflicts": run_conflicts();
      "retry": run_retry();
      "load": run_load();
      "fairness": run_fairness();
      "integrity": run_integrity();
      "idle": run_idle();
      "visibility": run_visibility();
      "load_retry": run_load_retry();
      "random": run_random();
      "reset": run_reset();
      default: fail($sformatf("unknown run %s", test));
    endcase
    drain();
    conclude();
  end

  initial begin
    #(period_ns * 400000.0);
    fail("time limit");
    conclude();
  end

endmodule
