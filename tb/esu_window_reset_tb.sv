module esu_window_reset_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import esu_ref_pkg::*;

  localparam int RING = 64;
  localparam int RESET_MIN_CLK_CYCLES = 32;
  // the synchronizer and the reset pipeline lie between rst_n and the ports;
  // from this edge into rst_n the ports are checked idle and the model flushed
  localparam int RESET_ENTRY_EDGES = 6;
  // a load accepted at an edge this close before rst_n falls may be lost
  localparam int LOAD_GRACE = 8;
  localparam int READY_EDGES = 8;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.37;
  localparam real DRIVE_SKEW_NS = 0.2;
  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_SCALE = 1;
  localparam int ADDRESS_BASE = 2;
  localparam int ADDRESS_STATUS = 3;

  // clocks and resets
  real period_ns = 0.9375;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // dut ports
  logic edge_valid = 1'b0;
  logic [95:0] edge_data = '0;
  wire edge_ready;
  // load_cut lowers load_valid between clk edges, at the fall of rst_n
  logic load_valid_q = 1'b0;
  logic load_cut = 1'b0;
  wire load_valid = load_valid_q & ~load_cut;
  logic [191:0] load_data = '0;
  wire load_ready;
  wire result_valid;
  wire [143:0] result_data;
  logic result_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  esu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .edge_valid(edge_valid),
    .edge_data(edge_data),
    .edge_ready(edge_ready),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_ready(load_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    longint period_units;
    longint high_units;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    period_units = longint'(period_ns * 10000.0);
    high_units = period_units / 2;
    forever begin
      #(real'(high_units) * 0.0001) clk = 1'b1;
      #(real'(period_units - high_units) * 0.0001) clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // run state
  string test_name = "retain";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  bit monitor_on = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  longint fall_cycle = -1;
  int core_resets = 0;

  // random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // window model. memory holds each node as if no uncertain load had been
  // written, memory_alt as if it had; they differ only at uncertain nodes
  localparam int NODE_NEVER = 0;
  localparam int NODE_KNOWN = 1;
  localparam int NODE_EITHER = 2;
  localparam int NODE_UNKNOWN = 3;

  node_word_t memory [WINDOW_NODES];
  node_word_t memory_alt [WINDOW_NODES];
  int node_state [WINDOW_NODES];
  longint node_load_cycle [WINDOW_NODES];
  int load_pointer = 0;
  logic [15:0] model_base = 16'h0000;
  logic [15:0] model_scale = 16'h0100;
  bit loads_allowed = 1'b0;
  int loads_accepted = 0;
  int uncertain_loads = 0;

  typedef struct {
    int node;
    longint accepted;
    node_word_t word;
    node_word_t old_word;
    int old_state;
  } recent_t;

  recent_t recent [$];

  // destinations between header acceptance and result transfer
  edge_beat_t record_header [RING];
  logic [15:0] record_base [RING];
  logic [15:0] record_scale [RING];
  source_list_t record_sources [RING];
  longint record_slot_cycle [RING][MAX_SOURCES];
  int record_received [RING];
  int record_beats [RING];
  int record_beats_left [RING];
  bit record_closed [RING];
  result_t record_expected [RING];
  result_t record_alternative [RING];
  int record_uncertain [RING];
  int header_count = 0;
  int result_count = 0;
  int checked_count = 0;
  int dropped_count = 0;
  int either_written = 0;
  int either_kept = 0;
  int either_same = 0;
  bit destination_open = 1'b0;
  int destination_tag = 0;

  // stimulus
  edge_beat_t edge_queue [$];
  node_word_t load_queue [$];
  int load_gap_percent = 0;
  int edge_gap_percent = 0;
  int result_ready_percent = 100;

  function automatic void make_uncertain(int node, node_word_t word, node_word_t old_word, int old_state);
    memory[node] = old_word;
    memory_alt[node] = word;
    node_state[node] = (old_state == NODE_KNOWN) ? NODE_EITHER : NODE_UNKNOWN;
    uncertain_loads++;
  endfunction

  // at the first edge with rst_n low, loads of the last eight cycles become uncertain
  function automatic void reset_fell();
    foreach (recent[i])
      if (recent[i].accepted >= fall_cycle - LOAD_GRACE)
        make_uncertain(recent[i].node, recent[i].word, recent[i].old_word, recent[i].old_state);
    recent.delete();
  endfunction

  function automatic void accept_load(node_word_t word);
    int n;
    recent_t entry;

    n = load_pointer;
    if (!loads_allowed)
      fail($sformatf("load beat accepted into node %0d where the test drives none", n));
    entry.node = n;
    entry.accepted = cycle;
    entry.word = word;
    entry.old_word = memory[n];
    entry.old_state = (node_state[n] == NODE_KNOWN) ? NODE_KNOWN : NODE_UNKNOWN;
    memory[n] = word;
    memory_alt[n] = word;
    node_state[n] = NODE_KNOWN;
    node_load_cycle[n] = cycle;
    loads_accepted++;
    if (rst_n === 1'b0)
      make_uncertain(n, word, entry.old_word, entry.old_state);
    else
      recent.push_back(entry);
    load_pointer = (load_pointer + 1) % WINDOW_NODES;
  endfunction

  function automatic void close_destination();
    int r;
    int used;
    int uncertain;
    logic [15:0] node;

    r = (header_count - 1) % RING;
    used = int'(record_header[r][94:86]);
    if (used > record_received[r])
      used = record_received[r];
    if (used > MAX_SOURCES)
      used = MAX_SOURCES;
    uncertain = -1;
    for (int i = 0; i < used; i++)
      if (in_window(record_sources[r][i], record_base[r]))
        begin
          node = local_index(record_sources[r][i], record_base[r]);
          if (node_state[11'(node)] == NODE_NEVER || node_state[11'(node)] == NODE_UNKNOWN)
            fail($sformatf("bench: destination %h uses node %0d of unknown contents", record_header[r][79:64], node));
          else if (node_load_cycle[11'(node)] >= record_slot_cycle[r][i])
            fail($sformatf("bench: destination %h uses node %0d loaded after its source beat", record_header[r][79:64], node));
          else if (node_state[11'(node)] == NODE_EITHER)
            begin
              if (uncertain >= 0 && uncertain != int'(node))
                fail($sformatf("bench: destination %h uses two uncertain nodes", record_header[r][79:64]));
              uncertain = int'(node);
            end
        end
    record_uncertain[r] = uncertain;
    record_expected[r] = destination(memory, record_base[r], record_scale[r], record_header[r],
                                     record_sources[r], record_received[r]);
    if (uncertain >= 0)
      record_alternative[r] = destination(memory_alt, record_base[r], record_scale[r], record_header[r],
                                          record_sources[r], record_received[r]);
    else
      record_alternative[r] = record_expected[r];
    record_closed[r] = 1'b1;
    destination_open = 1'b0;
  endfunction

  function automatic void accept_edge_beat(edge_beat_t beat);
    int r;
    int degree;
    int slot;

    if (beat[95])
      begin
        if (destination_open)
          fail("bench: header accepted while a destination is open");
        if (header_count - result_count >= RING - 1)
          begin
            fail("more destinations outstanding than the bench can track");
            return;
          end
        r = header_count % RING;
        degree = int'(beat[94:86]);
        record_header[r] = beat;
        record_base[r] = model_base;
        record_scale[r] = model_scale;
        record_received[r] = 0;
        record_beats[r] = 0;
        record_beats_left[r] = (degree + 3) / 4;
        record_closed[r] = 1'b0;
        header_count++;
        destination_open = 1'b1;
        if (record_beats_left[r] == 0)
          close_destination();
      end
    else if (!destination_open)
      fail("bench: source beat accepted with no destination open");
    else
      begin
        r = (header_count - 1) % RING;
        for (int j = 0; j < 4; j++)
          begin
            slot = 4 * record_beats[r] + j;
            if (slot < MAX_SOURCES)
              begin
                record_sources[r][slot] = beat[16 * j +: 16];
                record_slot_cycle[r][slot] = cycle;
              end
          end
        record_beats[r]++;
        record_received[r] = 4 * record_beats[r] < MAX_SOURCES ? 4 * record_beats[r] : MAX_SOURCES;
        record_beats_left[r]--;
        if (record_beats_left[r] == 0)
          close_destination();
      end
  endfunction

  function automatic void accept_result(result_t data);
    int r;

    if (result_count >= header_count)
      begin
        fail($sformatf("result %h with no destination outstanding", data));
        return;
      end
    r = result_count % RING;
    result_count++;
    if (!record_closed[r])
      fail($sformatf("result for destination %h before its last source beat", record_header[r][79:64]));
    else if (data[143:128] !== record_header[r][79:64])
      fail($sformatf("result id %h, expected %h (order or id)", data[143:128], record_header[r][79:64]));
    else if (data === record_expected[r])
      begin
        checked_count++;
        if (record_uncertain[r] >= 0)
          begin
            if (record_expected[r] === record_alternative[r])
              either_same++;
            else
              either_kept++;
          end
      end
    else if (record_uncertain[r] >= 0 && data === record_alternative[r])
      begin
        checked_count++;
        either_written++;
      end
    else if (record_uncertain[r] >= 0)
      fail($sformatf("destination %h over uncertain node %0d: result %h, expected %h (old word) or %h (new word)",
                     data[143:128], record_uncertain[r], data[127:0], record_expected[r][127:0],
                     record_alternative[r][127:0]));
    else
      fail($sformatf("destination %h: result %h, expected %h (base %h, scale %h)",
                     data[143:128], data[127:0], record_expected[r][127:0], record_base[r], record_scale[r]));
  endfunction

  // destinations in flight are dropped, registers and the load pointer return
  // to their reset values, and the window is kept
  function automatic void flush_core_model();
    dropped_count += header_count - result_count;
    result_count = header_count;
    destination_open = 1'b0;
    load_pointer = 0;
    model_base = 16'h0000;
    model_scale = 16'h0100;
    loads_allowed = 1'b0;
    edge_queue.delete();
    load_queue.delete();
  endfunction

  // clk domain monitor and drivers
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
      begin
        fail("watchdog expired");
        finish_run();
      end

    if (rst_n === 1'b0)
      begin
        low_edges++;
        high_edges = 0;
        if (low_edges == 1)
          begin
            fall_cycle = cycle;
            if (monitor_on)
              reset_fell();
          end
      end
    else
      begin
        high_edges++;
        low_edges = 0;
      end

    if (monitor_on)
      begin
        if (low_edges >= RESET_ENTRY_EDGES && (edge_ready !== 1'b0 || load_ready !== 1'b0 || result_valid !== 1'b0))
          fail($sformatf("edge_ready %b, load_ready %b, result_valid %b in core reset", edge_ready, load_ready, result_valid));
        if (high_edges > READY_EDGES && ($isunknown(edge_ready) || load_ready !== 1'b1))
          fail($sformatf("load_ready %b, edge_ready %b more than %0d edges after reset", load_ready, edge_ready, READY_EDGES));
        if (result_valid === 1'b1 && $isunknown(result_data))
          fail("result_data unknown while result_valid is high");

        if (load_valid && load_ready === 1'b1)
          accept_load(load_data);
        if (edge_valid && edge_ready === 1'b1)
          accept_edge_beat(edge_data);
        if (result_valid === 1'b1 && result_ready)
          accept_result(result_data);
        if (low_edges == RESET_ENTRY_EDGES)
          flush_core_model();
      end
    while (recent.size() > 0 && recent[0].accepted < cycle - 2 * LOAD_GRACE)
      void'(recent.pop_front());

    if (edge_valid && edge_ready === 1'b1 && edge_queue.size() > 0)
      void'(edge_queue.pop_front());
    if (edge_valid && edge_ready !== 1'b1 && edge_queue.size() > 0)
      edge_data <= edge_queue[0];
    else if (edge_queue.size() > 0 && !chance(edge_gap_percent))
      begin
        edge_valid <= 1'b1;
        edge_data <= edge_queue[0];
      end
    else
      edge_valid <= 1'b0;

    if (load_valid && load_ready === 1'b1 && load_queue.size() > 0)
      void'(load_queue.pop_front());
    if (load_valid && load_ready !== 1'b1 && load_queue.size() > 0)
      load_data <= load_queue[0];
    else if (load_queue.size() > 0 && !chance(load_gap_percent))
      begin
        load_valid_q <= 1'b1;
        load_data <= load_queue[0];
      end
    else
      load_valid_q <= 1'b0;

    result_ready <= chance(result_ready_percent);
  end

  // stimulus
  function automatic logic [15:0] random_term(int special_percent);
    logic [31:0] bits;
    logic [15:0] term;

    bits = random32();
    term = {bits[15], 8'(8'd121 + bits[2:0]), bits[9:3]};
    if (bits[22:16] % 100 < special_percent)
      case (bits[25:23])
        3'd0: term[14:0] = 15'h0000;
        3'd1: term[14:7] = 8'h00;
        3'd2: term[14:0] = 15'h7f80;
        3'd3: term[14:0] = {8'hff, bits[6:0] | 7'h01};
        3'd4: term[14:7] = 8'd138 + {2'b0, bits[31:26]};
        3'd5: term[14:7] = 8'd1 + {1'b0, bits[31:26], 1'b0} % 8'd118;
        3'd6: term[14:7] = 8'd129 + {5'b0, bits[28:26]};
        default: term[14:7] = 8'd119 + {5'b0, bits[28:26]} % 8'd7;
      endcase
    return term;
  endfunction

  function automatic node_word_t random_node(int special_percent);
    node_word_t word;

    for (int i = 0; i < 4; i++)
      word[32 * i +: 32] = random32();
    for (int h = 0; h < HEADS; h++)
      word[128 + 16 * h +: 16] = random_term(special_percent);
    return word;
  endfunction

  task automatic push_loads(int count);
    loads_allowed = 1'b1;
    repeat (count)
      load_queue.push_back(random_node(5));
  endtask

  // one destination over the given local nodes; slots past the degree carry noise
  task automatic push_destination(int nodes [$]);
    edge_beat_t beat;
    int degree;

    degree = nodes.size();
    beat = '0;
    beat[95] = 1'b1;
    beat[94:86] = 9'(degree);
    beat[85:80] = 6'(random32());
    beat[79:64] = 16'(destination_tag);
    destination_tag++;
    for (int h = 0; h < HEADS; h++)
      beat[16 * h +: 16] = random_term(3);
    edge_queue.push_back(beat);
    for (int b = 0; b < (degree + 3) / 4; b++)
      begin
        beat = '0;
        beat[94:64] = 31'(random32());
        for (int j = 0; j < 4; j++)
          if (4 * b + j < degree)
            beat[16 * j +: 16] = 16'(nodes[4 * b + j]) + model_base;
          else
            beat[16 * j +: 16] = 16'(random32());
        edge_queue.push_back(beat);
      end
  endtask

  function automatic void shuffle(ref int nodes [$]);
    int j;
    int t;

    for (int i = nodes.size() - 1; i > 0; i--)
      begin
        j = random_range(0, i);
        t = nodes[i];
        nodes[i] = nodes[j];
        nodes[j] = t;
      end
  endfunction

  // every listed node once, in random order, over destinations of random degree
  task automatic push_sweep(int pool [$], int low, int high);
    int nodes [$];
    int ids [$];
    int degree;
    int i;

    nodes = pool;
    shuffle(nodes);
    i = 0;
    while (i < nodes.size())
      begin
        degree = random_range(low, high);
        if (degree > nodes.size() - i)
          degree = nodes.size() - i;
        ids.delete();
        for (int k = 0; k < degree; k++)
          ids.push_back(nodes[i + k]);
        push_destination(ids);
        i += degree;
      end
  endtask

  // random destinations over the pool, with repeats and some sources out of the window
  task automatic push_random(int pool [$], int count, int high, int out_percent);
    int ids [$];
    int degree;

    repeat (count)
      begin
        degree = random_range(1, high);
        ids.delete();
        for (int k = 0; k < degree; k++)
          if (chance(out_percent))
            ids.push_back(random_range(WINDOW_NODES, 65535));
          else
            ids.push_back(pool[random_range(0, pool.size() - 1)]);
        push_destination(ids);
      end
  endtask

  function automatic void nodes_in_state(ref int pool [$], input int state, input int low, input int high);
    pool.delete();
    for (int n = low; n < high; n++)
      if (node_state[n] == state)
        pool.push_back(n);
  endfunction

  // waits
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_loads();
    int limit;

    limit = 4 * load_queue.size() + 200;
    while ((load_queue.size() > 0 || load_valid) && limit > 0)
      begin
        @(posedge clk);
        limit--;
      end
    if (limit == 0)
      fail("loads not accepted");
    // every load now lies more than eight cycles back
    wait_clk(LOAD_GRACE + 4);
  endtask

  task automatic wait_drain(int limit);
    while ((edge_queue.size() > 0 || edge_valid || result_count < header_count) && limit > 0)
      begin
        @(posedge clk);
        limit--;
      end
    if (limit == 0)
      fail($sformatf("timeout with %0d beats queued and %0d destinations outstanding",
                     edge_queue.size(), header_count - result_count));
    wait_clk(2);
  endtask

  // register port, four-phase on reg_clk
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int edges;

    @(posedge reg_clk);
    #(DRIVE_SKEW_NS);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = 4'(address);
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE_SKEW_NS);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 400);
    if (edges >= 400)
      fail($sformatf("no reg_ack for access to 0x%0h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE_SKEW_NS);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 400);
    if (edges >= 400)
      fail("reg_ack stays high after reg_req fell");
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected);
    logic [31:0] data;

    reg_access(1'b0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("register 0x%0h reads %h, expected %h", address, data, expected));
  endtask

  // only while the edge stream is idle, so that the new value holds for every later header
  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] unused;

    reg_access(1'b1, address, data, unused);
    if (address == ADDRESS_BASE)
      begin
        model_base = data[15:0];
        load_pointer = 0;
      end
    if (address == ADDRESS_SCALE)
      model_scale = data[15:0];
    expect_register(address, {16'h0, data[15:0]});
  endtask

  task automatic expect_reset_values();
    logic [31:0] data;

    reg_access(1'b0, ADDRESS_ID, 32'h0, data);
    if (data !== 32'h45535501 && data !== 32'h45535502)
      fail($sformatf("ID reads %h", data));
    expect_register(ADDRESS_SCALE, 32'h00000100);
    expect_register(ADDRESS_BASE, 32'h00000000);
    expect_register(ADDRESS_STATUS, 32'h00000010);
  endtask

  // rst_n alone for its minimum length, asserted between clk edges
  task automatic core_reset(bit drop_loads);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    if (drop_loads)
      begin
        load_queue.delete();
        load_cut = 1'b1;
      end
    #(period_ns * RESET_MIN_CLK_CYCLES);
    rst_n = 1'b1;
    load_cut = 1'b0;
    core_resets++;
    if (load_valid || edge_valid || load_queue.size() > 0 || edge_queue.size() > 0)
      fail("bench: stimulus still driven when the core reset ends");
    wait_clk(READY_EDGES + 2);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(RESET_MIN_CLK_CYCLES + 8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;
    wait_clk(10);
    monitor_on = 1'b1;
    if ($isunknown({edge_ready, load_ready, result_valid, reg_ack}))
      fail("control output unknown after reset");
  endtask

  task automatic finish_run();
    if (edge_queue.size() > 0 || result_count != header_count)
      fail($sformatf("run ended with %0d beats queued and %0d destinations outstanding",
                     edge_queue.size(), header_count - result_count));
    $display("test %s: core resets %0d, loads %0d (uncertain %0d), destinations %0d, checked %0d, dropped in reset %0d",
             test_name, core_resets, loads_accepted, uncertain_loads, header_count, checked_count, dropped_count);
    $display("uncertain nodes gathered: new word %0d, old word %0d, alike %0d; cycles %0d",
             either_written, either_kept, either_same, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      begin
        $display("BENCH FAIL with %0d errors", errors);
        $error("%0d errors", errors);
      end
    $finish;
  endtask

  // the whole window, gathered over many banks in both passes
  task automatic gather_window(int pool [$], int low, int high, int extra, int out_percent);
    int first;

    first = header_count;
    push_sweep(pool, low, high);
    push_random(pool, extra, 48, out_percent);
    wait_drain(20000);
    if (result_count - first < 1)
      fail("no destination completed");
  endtask

  // rst_n alone, on an idle unit or while destinations gather
  task automatic reset_with_window(bit busy, int pool [$]);
    int first;

    if (busy)
      begin
        result_ready_percent = 60;
        first = header_count;
        push_sweep(pool, 64, 256);
        while (header_count - first < 10 || result_count - first < 2)
          @(posedge clk);
        wait_clk(random_range(0, 40));
      end
    core_reset(1'b0);
    result_ready_percent = 100;
    expect_reset_values();
  endtask

  task automatic test_retain(bit busy);
    int all [$];
    int fresh [$];
    int extra;

    // window base and scale away from their reset values, and a load pointer
    // away from 0 at the reset
    write_register(ADDRESS_BASE, {16'h0, 16'(random_range(1, 65535))});
    write_register(ADDRESS_SCALE, {16'h0, 16'(random_range(16'h0060, 16'h0300))});
    load_gap_percent = random_range(0, 30);
    extra = random_range(5, 60);
    push_loads(WINDOW_NODES + extra);
    wait_loads();
    load_gap_percent = 0;
    nodes_in_state(all, NODE_KNOWN, 0, WINDOW_NODES);
    if (all.size() != WINDOW_NODES)
      fail("bench: window not full");
    push_random(all, 16, 64, 5);
    wait_drain(10000);

    // first reset: the window must be intact at the reset values of the registers
    reset_with_window(busy, all);
    gather_window(all, 16, 256, 16, 0);

    // new base and scale from the register port, no load
    write_register(ADDRESS_BASE, {16'h0, 16'(random_range(1, 65535))});
    write_register(ADDRESS_SCALE, {16'h0, 16'(random_range(16'h0040, 16'h0400))});
    gather_window(all, 1, 200, 24, 8);

    // a few nodes reloaded, so that the load pointer is away from 0 again
    push_loads(random_range(3, 40));
    wait_loads();

    // second reset, this time with destinations in flight
    reset_with_window(1'b1, all);
    gather_window(all, 100, 256, 8, 0);

    // new loads start again at local node 0
    push_loads(16);
    wait_loads();
    nodes_in_state(fresh, NODE_KNOWN, 0, 32);
    push_random(fresh, 12, 8, 0);
    for (int n = 0; n < 16; n++)
      push_destination('{n});
    wait_drain(5000);
  endtask

  task automatic test_stream(bit drop_loads);
    int all [$];
    int upper [$];
    int reliable [$];
    int either [$];
    int band [$];
    int ids [$];
    int stream_length;
    int stream_first;
    int at_fall;

    write_register(ADDRESS_BASE, {16'h0, 16'(random_range(1, 65535))});
    write_register(ADDRESS_SCALE, {16'h0, 16'(random_range(16'h0060, 16'h0300))});
    push_loads(WINDOW_NODES);
    wait_loads();
    nodes_in_state(all, NODE_KNOWN, 0, WINDOW_NODES);
    push_random(all, 12, 64, 0);
    wait_drain(10000);

    // a new base returns the load pointer to 0, and a stream reloads the low
    // part of the window while destinations gather from the high part
    write_register(ADDRESS_BASE, {16'h0, 16'(random_range(1, 65535))});
    stream_length = random_range(500, 900);
    at_fall = random_range(60, 400);
    load_gap_percent = random_range(0, 40);
    stream_first = loads_accepted;
    push_loads(stream_length);
    nodes_in_state(upper, NODE_KNOWN, 1024, WINDOW_NODES);
    result_ready_percent = 70;
    push_random(upper, 40, 96, 0);
    while (loads_accepted - stream_first < at_fall)
      @(posedge clk);
    wait_clk(random_range(0, 3));
    core_reset(drop_loads);
    result_ready_percent = 100;
    load_gap_percent = 0;
    expect_reset_values();

    // every node is known except the band around the fall
    nodes_in_state(reliable, NODE_KNOWN, 0, WINDOW_NODES);
    nodes_in_state(either, NODE_EITHER, 0, WINDOW_NODES);
    $display("stream: %0d beats accepted before the reset, %0d nodes in the uncertain band, %0d known",
             loads_accepted - stream_first, either.size(), reliable.size());
    if (either.size() + reliable.size() != WINDOW_NODES)
      fail("bench: nodes of unknown contents after the reset");
    if (!drop_loads && either.size() < LOAD_GRACE / 2)
      fail("bench: the reset fell outside the load stream");

    // all known nodes, at the reset values of the registers
    gather_window(reliable, 16, 256, 8, 0);

    // the known nodes loaded last before the band, one by one and together
    band.delete();
    foreach (reliable[i])
      if (node_load_cycle[reliable[i]] >= fall_cycle - LOAD_GRACE - 12)
        band.push_back(reliable[i]);
    $display("stream: %0d known nodes loaded 9 to 20 cycles before the fall", band.size());
    foreach (band[i])
      push_destination('{band[i]});
    if (band.size() > 0)
      push_destination(band);

    // each uncertain node alone, and beside known ones: the old or the new word
    foreach (either[i])
      begin
        push_destination('{either[i]});
        ids.delete();
        ids.push_back(either[i]);
        for (int k = 0; k < 3; k++)
          ids.push_back(reliable[random_range(0, reliable.size() - 1)]);
        shuffle(ids);
        push_destination(ids);
      end
    wait_drain(10000);

    // and again under a new base and scale
    write_register(ADDRESS_BASE, {16'h0, 16'(random_range(1, 65535))});
    write_register(ADDRESS_SCALE, {16'h0, 16'(random_range(16'h0040, 16'h0400))});
    gather_window(reliable, 1, 256, 16, 5);
  endtask

  initial begin
    int seed;

    for (int n = 0; n < WINDOW_NODES; n++)
      begin
        memory[n] = '0;
        memory_alt[n] = '0;
        node_state[n] = NODE_NEVER;
        node_load_cycle[n] = -1;
      end
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
    void'($value$plusargs("test=%s", test_name));
    void'(random32());
    initial_reset();

    case (test_name)
      "retain": test_retain(1'b0);
      "retain_busy": test_retain(1'b1);
      "stream": test_stream(1'b0);
      "stream_drop": test_stream(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
