module esu_top_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import esu_ref_pkg::*;

  localparam int RING = 32;
  localparam int DISPATCH_LIMIT = 16;
  // the synchronizer and up to two reset pipeline stages lie between rst_n
  // and the port logic, so the ports are checked from the sixth edge
  localparam int RESET_ENTRY_EDGES = 6;
  localparam int REG_RESET_ENTRY_EDGES = 4;
  localparam int RESET_MIN_CLK_CYCLES = 32;
  localparam int RESET_MIN_REG_CYCLES = 4;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.37;
  localparam real DRIVE_SKEW_NS = 0.2;
  localparam logic [31:0] ID_VALUE = 32'h45535501;
  localparam int DEGREE_FLAG = 0;
  localparam int WINDOW_FLAG = 1;
  localparam int FRAME_FLAG = 2;
  localparam int IDLE_FLAG = 4;
  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_SCALE = 1;
  localparam int ADDRESS_BASE = 2;
  localparam int ADDRESS_STATUS = 3;
  localparam int RACE_OFFSETS = 24;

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
  logic load_valid = 1'b0;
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

  // the register clock keeps a phase that never meets a clk edge at 0.9375 ns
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
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit x_check_on = 1'b0;
  bit scramble_on = 1'b0;
  bit suppress_until_flush = 1'b1;
  int edge_beats_accepted = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int reg_core_low_edges = 0;
  int reg_core_high_edges = 0;
  int reg_low_edges = 0;
  realtime clk_rise_time = 0.0;
  realtime sweep_phase = -1.0;
  bit reg_checks_on = 1'b0;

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

  // model state
  node_word_t memory [WINDOW_NODES];
  longint load_cycle [WINDOW_NODES];
  bit node_known [WINDOW_NODES];
  int load_pointer = 0;
  logic [15:0] model_base = 16'h0000;
  logic [15:0] model_scale = 16'h0100;
  bit scale_pending = 1'b0;
  logic [15:0] scale_next = 16'h0000;
  logic [2:0] status_must = 3'b000;
  logic [2:0] status_may = 3'b000;

  // destinations between header acceptance and result transfer
  edge_beat_t record_header [RING];
  logic [15:0] record_scale [RING][2];
  int record_scales [RING];
  logic [15:0] record_base [RING];
  source_list_t record_sources [RING];
  longint record_slot_cycle [RING][MAX_SOURCES];
  int record_received [RING];
  int record_beats [RING];
  int record_beats_left [RING];
  bit record_closed [RING];
  result_t record_expected [RING][2];
  logic [15:0] record_scale_taken [RING];
  longint record_accept_cycle [RING];
  longint record_result_cycle [RING];
  int header_count = 0;
  int result_count = 0;
  int unchecked_count = 0;
  bit destination_open = 1'b0;
  longint header_cycle [$];
  int header_edges [$];

  // stimulus queues
  typedef struct {
    int kind;
    int degree;
    int low;
    int span;
    int out_percent;
    int special_percent;
    edge_beat_t beat;
  } request_t;

  request_t edge_requests [$];
  int load_requests [$];
  node_word_t word_requests [$];
  edge_beat_t edge_queue [$];
  node_word_t load_queue [$];
  int edge_gap_percent = 0;
  int load_gap_percent = 0;
  int result_ready_percent = 100;

  // ingress model
  function automatic void close_destination();
    int r;
    int used;
    int degree;

    r = (header_count - 1) % RING;
    degree = int'(record_header[r][94:86]);
    used = degree < record_received[r] ? degree : record_received[r];
    if (used > MAX_SOURCES)
      used = MAX_SOURCES;
    for (int i = 0; i < used; i++)
      if (in_window(record_sources[r][i], record_base[r]) &&
          !node_known[11'(local_index(record_sources[r][i], record_base[r]))])
        fail($sformatf("destination %h uses node %0d that was never loaded",
                       record_header[r][79:64], local_index(record_sources[r][i], record_base[r])));
    for (int s = 0; s < record_scales[r]; s++)
      record_expected[r][s] = destination(memory, record_base[r], record_scale[r][s],
                                          record_header[r], record_sources[r], record_received[r]);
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
          begin
            close_destination();
            status_must[FRAME_FLAG] = 1'b1;
          end
        if (header_count - result_count >= RING - 1)
          begin
            fail("more destinations outstanding than the bench can track");
            return;
          end
        r = header_count % RING;
        degree = int'(beat[94:86]);
        record_header[r] = beat;
        record_scale[r][0] = model_scale;
        record_scale[r][1] = scale_next;
        record_scales[r] = scale_pending ? 2 : 1;
        record_base[r] = model_base;
        record_received[r] = 0;
        record_beats[r] = 0;
        record_beats_left[r] = (degree + 3) / 4;
        record_closed[r] = 1'b0;
        record_accept_cycle[r] = cycle;
        header_cycle.push_back(cycle);
        header_edges.push_back(degree);
        header_count++;
        destination_open = 1'b1;
        if (degree > MAX_SOURCES)
          status_must[DEGREE_FLAG] = 1'b1;
        if (record_beats_left[r] == 0)
          close_destination();
      end
    else if (!destination_open)
      status_must[FRAME_FLAG] = 1'b1;
    else
      begin
        r = (header_count - 1) % RING;
        degree = int'(record_header[r][94:86]);
        for (int j = 0; j < 4; j++)
          begin
            slot = 4 * record_beats[r] + j;
            if (slot < degree && slot < MAX_SOURCES)
              begin
                record_sources[r][slot] = beat[16 * j +: 16];
                record_slot_cycle[r][slot] = cycle;
                if (!in_window(beat[16 * j +: 16], record_base[r]))
                  status_must[WINDOW_FLAG] = 1'b1;
              end
            else if (slot < degree && !in_window(beat[16 * j +: 16], record_base[r]))
              status_may[WINDOW_FLAG] = 1'b1;
          end
        record_beats[r]++;
        record_received[r] = 4 * record_beats[r] < MAX_SOURCES ? 4 * record_beats[r] : MAX_SOURCES;
        record_beats_left[r]--;
        if (record_beats_left[r] == 0)
          close_destination();
      end
  endfunction

  function automatic void accept_load(node_word_t word);
    memory[load_pointer] = word;
    load_cycle[load_pointer] = cycle;
    node_known[load_pointer] = 1'b1;
    load_pointer = (load_pointer + 1) % WINDOW_NODES;
  endfunction

  // a node reloaded after the beat that named it leaves the outputs unspecified
  function automatic bit reloaded(int r);
    int used;
    logic [15:0] node;

    used = int'(record_header[r][94:86]);
    if (used > record_received[r])
      used = record_received[r];
    for (int i = 0; i < used; i++)
      if (in_window(record_sources[r][i], record_base[r]))
        begin
          node = local_index(record_sources[r][i], record_base[r]);
          if (load_cycle[11'(node)] > record_slot_cycle[r][i])
            return 1'b1;
        end
    return 1'b0;
  endfunction

  function automatic void accept_result(result_t data);
    int r;

    if (result_count >= header_count)
      begin
        fail($sformatf("result %h with no destination outstanding", data));
        return;
      end
    r = result_count % RING;
    record_result_cycle[r] = cycle;
    result_count++;
    if (!record_closed[r])
      fail($sformatf("result for destination %h before its last source beat", record_header[r][79:64]));
    else if (data[143:128] !== record_header[r][79:64])
      fail($sformatf("result id %h, expected %h (order or id)", data[143:128], record_header[r][79:64]));
    else if (reloaded(r))
      unchecked_count++;
    else if (data === record_expected[r][0])
      record_scale_taken[r] = record_scale[r][0];
    else if (record_scales[r] == 2 && data === record_expected[r][1])
      record_scale_taken[r] = record_scale[r][1];
    else
      fail($sformatf("destination %h: result %h, expected %h (scale %h)",
                     data[143:128], data[127:0], record_expected[r][0][127:0], record_scale[r][0]));
  endfunction

  function automatic void flush_core_model();
    result_count = header_count;
    destination_open = 1'b0;
    load_pointer = 0;
    model_base = 16'h0000;
    model_scale = 16'h0100;
    scale_pending = 1'b0;
    status_must = 3'b000;
    status_may = 3'b000;
    for (int n = 0; n < WINDOW_NODES; n++)
      node_known[n] = 1'b0;
    edge_queue.delete();
    load_queue.delete();
    edge_requests.delete();
    load_requests.delete();
    word_requests.delete();
  endfunction

  // clk domain monitor and drivers
  logic previous_result_valid = 1'b0;
  logic previous_result_ready = 1'b0;
  logic [143:0] previous_result_data = '0;

  always @(posedge clk) begin
    cycle++;
    clk_rise_time = $realtime;
    if (cycle > watchdog_cycles)
      begin
        fail("watchdog expired");
        finish_run();
      end

    if (!rst_n)
      begin
        core_low_edges++;
        core_high_edges = 0;
      end
    else
      begin
        core_high_edges++;
        core_low_edges = 0;
      end

    if (suppress_until_flush && core_low_edges == RESET_ENTRY_EDGES && rst_n === 1'b0)
      begin
        flush_core_model();
        suppress_until_flush = 1'b0;
      end
    else if (!scramble_on && !suppress_until_flush)
      begin
        if (x_check_on && $isunknown({edge_ready, load_ready, result_valid}))
          fail("edge_ready, load_ready or result_valid unknown");
        if (core_low_edges >= RESET_ENTRY_EDGES && rst_n === 1'b0 &&
            (edge_ready !== 1'b0 || load_ready !== 1'b0 || result_valid !== 1'b0))
          fail($sformatf("edge_ready %b, load_ready %b, result_valid %b in core reset",
                         edge_ready, load_ready, result_valid));
        if (rst_n && core_high_edges >= 8 && x_check_on && load_ready !== 1'b1)
          fail("load_ready low outside reset");
        if (rst_n && core_high_edges >= 2 && previous_result_valid && !previous_result_ready &&
            (result_valid !== 1'b1 || result_data !== previous_result_data))
          fail("result_valid or result_data changed before the transfer");
        if (result_valid === 1'b1 && $isunknown(result_data))
          fail("result_data unknown while result_valid is high");

        if (load_valid && load_ready === 1'b1)
          accept_load(load_data);
        if (edge_valid && edge_ready === 1'b1)
          begin
            accept_edge_beat(edge_data);
            edge_beats_accepted++;
          end
        if (result_valid === 1'b1 && result_ready)
          accept_result(result_data);
        if (header_count - result_count > DISPATCH_LIMIT + 1)
          fail($sformatf("%0d destinations outstanding", header_count - result_count));

        if (core_low_edges == RESET_ENTRY_EDGES && rst_n === 1'b0)
          flush_core_model();
      end
    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_data = result_data;

    if (scramble_on)
      begin
        edge_valid <= 1'(random32());
        edge_data <= {random32(), random32(), random32()};
        load_valid <= 1'(random32());
        load_data <= {6{random32()}};
        result_ready <= 1'(random32());
        scan_in <= 35'({random32(), random32()});
      end
    else
      begin
        while (edge_queue.size() < 4 && edge_requests.size() > 0)
          expand_request(edge_requests.pop_front());
        while (load_queue.size() < 4 && load_requests.size() > 0)
          load_queue.push_back(next_load(load_requests.pop_front()));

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
            load_valid <= 1'b1;
            load_data <= load_queue[0];
          end
        else
          load_valid <= 1'b0;

        result_ready <= chance(result_ready_percent);
      end
  end

  // register handshake checks
  logic previous_reg_ack = 1'b0;
  logic previous_reg_req = 1'b0;
  logic previous_reg_write = 1'b0;
  logic [31:0] previous_reg_rdata = '0;

  always @(posedge reg_clk) begin
    if (!rst_n)
      begin
        reg_core_low_edges++;
        reg_core_high_edges = 0;
      end
    else
      reg_core_high_edges++;
    if (rst_n && reg_core_high_edges > 2)
      reg_core_low_edges = 0;
    if (!reg_rst_n)
      reg_low_edges++;
    else
      reg_low_edges = 0;

    if (reg_checks_on && !scramble_on)
      begin
        if (x_check_on && $isunknown(reg_ack))
          fail("reg_ack unknown");
        if (reg_core_low_edges >= REG_RESET_ENTRY_EDGES && reg_ack !== 1'b0)
          fail("reg_ack high while the core is in reset");
        if (reg_low_edges >= REG_RESET_ENTRY_EDGES && reg_ack !== 1'b0)
          fail("reg_ack high while the register port is in reset");
        if (reg_ack === 1'b1 && !previous_reg_ack && !previous_reg_req)
          fail("reg_ack rose with no request");
        if (reg_ack === 1'b1 && previous_reg_ack === 1'b1 && reg_rdata !== previous_reg_rdata)
          fail("reg_rdata changed while reg_ack was high");
        if (reg_ack === 1'b1 && previous_reg_write && reg_rdata !== 32'h0)
          fail($sformatf("write acknowledged with reg_rdata %h", reg_rdata));
        if (reg_ack === 1'b0 && previous_reg_ack === 1'b1 && previous_reg_req && reg_req &&
            rst_n && reg_rst_n && reg_core_low_edges == 0)
          fail("reg_ack fell while reg_req was high");
      end
    previous_reg_ack = reg_ack;
    previous_reg_req = reg_req;
    previous_reg_write = reg_write;
    previous_reg_rdata = reg_rdata;
  end

  realtime reg_ack_rise_time = 0.0;
  bit request_held = 1'b0;

  always @(posedge reg_rst_n)
    request_held = previous_reg_req;

  // the new scale holds from the moment reg_ack rises
  always @(posedge reg_ack) begin
    reg_ack_rise_time = $realtime;
    if (scale_pending && reg_req && !scramble_on)
      begin
        model_scale = scale_next;
        scale_pending = 1'b0;
      end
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

  // exponents 129 to 139 span the saturation of the conversion at 138. nodes of one
  // group share each head's exponent and lie within eight mantissa steps
  function automatic node_word_t group_node(int group);
    node_word_t word;
    logic [31:0] bits;

    for (int i = 0; i < 4; i++)
      word[32 * i +: 32] = random32();
    for (int h = 0; h < HEADS; h++)
      begin
        bits = random32();
        word[128 + 16 * h +: 16] = {bits[15], 8'(129 + (group + 3 * h) % 11), 7'(37 * group + 11 * h) ^ {4'd0, bits[2:0]}};
      end
    return word;
  endfunction

  // features that land on the rounding and saturation boundaries for the listed scales
  function automatic node_word_t boundary_node();
    logic [7:0] values [12] = '{8'h80, 8'h81, 8'h88, 8'hc0, 8'hfe, 8'hff, 8'h01, 8'h02, 8'h40, 8'h78, 8'h7e, 8'h7f};
    node_word_t word;

    word = random_node(0);
    for (int b = 0; b < 16; b++)
      word[8 * b +: 8] = values[random_range(0, 11)];
    return word;
  endfunction

  // heads 0 and 1 hold 127 and -128 in every byte, heads 2 and 3 bytes within eight
  // steps of either end. the nodes share the terms of the given word, so every edge
  // of a destination over them weighs 255
  function automatic node_word_t heavy_node(node_word_t terms);
    node_word_t word;

    word = terms;
    for (int b = 0; b < 16; b++)
      case (b / 4)
        0: word[8 * b +: 8] = 8'h7f;
        1: word[8 * b +: 8] = 8'h80;
        default: word[8 * b +: 8] = (b % 2 == 0) ? 8'(127 - random_range(0, 7)) : 8'(random_range(0, 7) - 128);
      endcase
    return word;
  endfunction

  function automatic node_word_t next_load(int special_percent);
    if (special_percent < 0)
      return word_requests.pop_front();
    return random_node(special_percent);
  endfunction

  // tests queue requests, and the driver expands them a few beats ahead,
  // because the simulator compiles every call of a generator separately
  task automatic push_loads(int count, int special_percent);
    repeat (count)
      load_requests.push_back(special_percent);
  endtask

  task automatic push_word(node_word_t word);
    word_requests.push_back(word);
    load_requests.push_back(-1);
  endtask

  task automatic push_beat(edge_beat_t beat);
    request_t request;

    request = '{kind: 0, degree: 0, low: 0, span: 1, out_percent: 0, special_percent: 0, beat: beat};
    edge_requests.push_back(request);
  endtask

  // sources are local indices in [low, low + span), some pushed out of the window
  task automatic push_destination(int degree, int low, int span, int out_percent, int special_percent);
    request_t request;

    request = '{kind: 1, degree: degree, low: low, span: span, out_percent: out_percent,
                special_percent: special_percent, beat: '0};
    edge_requests.push_back(request);
  endtask

  function automatic void expand_request(request_t request);
    edge_beat_t beat;
    logic [15:0] local_node;

    if (request.kind == 0)
      begin
        edge_queue.push_back(request.beat);
        return;
      end
    beat = '0;
    beat[95] = 1'b1;
    beat[94:86] = 9'(request.degree);
    beat[85:80] = 6'(random32());
    beat[79:64] = 16'(random32());
    for (int h = 0; h < HEADS; h++)
      beat[16 * h +: 16] = random_term(request.special_percent);
    edge_queue.push_back(beat);
    for (int b = 0; b < (request.degree + 3) / 4; b++)
      begin
        beat = '0;
        beat[94:64] = 31'(random32());
        for (int j = 0; j < 4; j++)
          begin
            if (chance(request.out_percent))
              local_node = 16'(random_range(WINDOW_NODES, 65535));
            else
              local_node = 16'(request.low + random_range(0, request.span - 1));
            beat[16 * j +: 16] = local_node + model_base;
          end
        edge_queue.push_back(beat);
      end
  endfunction

  function automatic int pending_beats();
    return edge_queue.size() + edge_requests.size();
  endfunction

  function automatic int pending_loads();
    return load_queue.size() + load_requests.size();
  endfunction

  function automatic edge_beat_t header_beat(int degree, logic [15:0] id);
    edge_beat_t beat;

    beat = '0;
    beat[95] = 1'b1;
    beat[94:86] = 9'(degree);
    beat[79:64] = id;
    for (int h = 0; h < HEADS; h++)
      beat[16 * h +: 16] = random_term(0);
    return beat;
  endfunction

  function automatic edge_beat_t source_beat(logic [15:0] id0, logic [15:0] id1, logic [15:0] id2, logic [15:0] id3);
    edge_beat_t beat;

    beat = '0;
    beat[63:0] = {id3, id2, id1, id0};
    return beat;
  endfunction

  // three reg_clk periods span sixteen clk periods exactly, so a sweep that starts
  // every step at this phase meets the same clock crossing each time. at another
  // clk period the phase drifts and the sweep cannot be trusted
  task automatic align_clocks();
    realtime phase;

    @(posedge reg_clk);
    while (longint'(($realtime - REG_PHASE_NS) / REG_PERIOD_NS) % 3 != 0)
      @(posedge reg_clk);
    phase = $realtime - clk_rise_time;
    if (sweep_phase < 0.0)
      sweep_phase = phase;
    else if (phase - sweep_phase > 0.001 || sweep_phase - phase > 0.001)
      fail($sformatf("clk phase at reg_clk moved by %0.4f ns, so the sweep has no fixed crossing", phase - sweep_phase));
  endtask

  // waits
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_loads();
    int limit;

    limit = 4 * pending_loads() + 100;
    while ((pending_loads() > 0 || load_valid) && limit > 0)
      begin
        @(posedge clk);
        limit--;
      end
    if (limit == 0)
      fail("loads not accepted");
  endtask

  task automatic wait_drain(int limit);
    while ((pending_beats() > 0 || edge_valid || result_count < header_count) && limit > 0)
      begin
        @(posedge clk);
        limit--;
      end
    if (limit == 0)
      fail($sformatf("timeout with %0d beats queued and %0d destinations outstanding",
                     pending_beats(), header_count - result_count));
    wait_clk(2);
  endtask

  task automatic wait_results(int count, int limit);
    while (result_count < count && limit > 0)
      begin
        @(posedge clk);
        limit--;
      end
    if (limit == 0)
      fail("result not returned");
  endtask

  task automatic wait_headers(int count, int limit);
    while (header_count < count && limit > 0)
      begin
        @(posedge clk);
        limit--;
      end
    if (limit == 0)
      fail("header not accepted");
  endtask

  // register port
  int last_ack_edges = 0;

  bit access_pending = 1'b0;
  bit access_write = 1'b0;
  int access_address = 0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;
  bit raise_at_once = 1'b0;
  int ack_hold_edges = 0;

  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_result;
  endtask

  initial forever begin
    int edges;

    wait (access_pending);

    // with raise_at_once the next request rises where reg_ack was seen low
    if (!raise_at_once)
      begin
        @(posedge reg_clk);
        #(DRIVE_SKEW_NS);
      end
    if (access_write && access_address == ADDRESS_SCALE)
      begin
        scale_next = access_data[15:0];
        scale_pending = 1'b1;
      end
    reg_req = 1'b1;
    reg_write = access_write;
    reg_addr = 4'(access_address);
    reg_wdata = access_data;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE_SKEW_NS);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 400);
    access_result = reg_rdata;
    last_ack_edges = edges;
    if (edges >= 400)
      fail($sformatf("no reg_ack for access to 0x%0h", access_address));
    repeat (ack_hold_edges)
      begin
        @(posedge reg_clk);
        #(DRIVE_SKEW_NS);
      end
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
    access_pending = 1'b0;
  end

  task automatic reg_read(input int address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_register(input int address, input logic [31:0] data);
    logic [31:0] unused;

    reg_access(1'b1, address, data, unused);
    if (address == ADDRESS_BASE)
      begin
        model_base = data[15:0];
        load_pointer = 0;
      end
    if (address == ADDRESS_STATUS)
      begin
        status_must &= ~data[2:0];
        status_may &= ~data[2:0];
      end
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%0h reads %h, expected %h", address, data, expected));
  endtask

  // an idle value other than 0 or 1 is not checked
  task automatic check_status(input int idle);
    logic [31:0] data;

    reg_read(ADDRESS_STATUS, data);
    if (data[31:5] !== '0 || data[3] !== 1'b0)
      fail($sformatf("STATUS reads %h, reserved bits set", data));
    if ((data[2:0] & status_must) !== status_must)
      fail($sformatf("STATUS reads %h, flags %b must be set", data, status_must));
    if ((data[2:0] & ~(status_must | status_may)) !== 3'b000)
      fail($sformatf("STATUS reads %h, only flags %b may be set", data, status_must | status_may));
    if ((idle == 0 || idle == 1) && data[IDLE_FLAG] !== 1'(idle))
      fail($sformatf("STATUS reads %h, IDLE should be %0d", data, idle));
  endtask

  task automatic clear_status();
    reg_write_register(ADDRESS_STATUS, 32'h7);
    check_status(-1);
  endtask

  // resets, asserted between clock edges
  task automatic apply_reset(bit core, bit port, int clk_cycles, int reg_cycles);
    if (core)
      rst_n = 1'b0;
    if (port)
      reg_rst_n = 1'b0;
    fork
      if (core)
        #(period_ns * clk_cycles) rst_n = 1'b1;
      if (port)
        #(REG_PERIOD_NS * reg_cycles) reg_rst_n = 1'b1;
    join
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(RESET_MIN_CLK_CYCLES + 8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;
    reg_checks_on = 1'b1;
    wait_clk(10);
    x_check_on = 1'b1;
    if ($isunknown({edge_ready, load_ready, result_valid, reg_ack}))
      fail("control output unknown after reset");
    if (load_ready !== 1'b1)
      fail("load_ready low after reset");
  endtask

  task automatic finish_run();
    if (pending_beats() > 0 || result_count != header_count)
      fail($sformatf("run ended with %0d beats queued and %0d destinations outstanding",
                     pending_beats(), header_count - result_count));
    $display("destinations %0d, results %0d, with reloaded nodes unchecked %0d, cycles %0d",
             header_count, result_count, unchecked_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      begin
        $display("BENCH FAIL with %0d errors", errors);
        $error("%0d errors", errors);
      end
    $finish;
  endtask

  // model against the fixed points of the arithmetic
  task automatic check_model();
    if (weight_table(0) != 255 || weight_table(32) != 94 || weight_table(199) != 1 || weight_table(200) != 0)
      fail("weight table differs from W[0] = 255, W[32] = 94, W[199] = 1");
    if (term_to_fixed(16'h3f80) != 256 || term_to_fixed(16'hff80) != -FIXED_LIMIT ||
        term_to_fixed(16'hffc1) != 0 || term_to_fixed(16'h3b7f) != 0 || term_to_fixed(16'h3b80) != 1 ||
        term_to_fixed(16'h4480) != 262144 || term_to_fixed(16'h0001) != 0)
      fail("BF16 conversion differs from its table");
    if (score(-256, 0) != -51 || score(-1, 0) != -1 || score(100, -40) != 60)
      fail("score differs from its definition");
    if (normalize(1, 1, 16'h0080) != 8'h01 || normalize(-1, 1, 16'h0080) != 8'hff ||
        normalize(32640, 255, 16'h0100) != 8'h7f || normalize(-32640, 255, 16'h0100) != 8'h80 ||
        normalize(500, 0, 16'h0100) != 8'h00)
      fail("normalization differs from its definition");
  endtask

  // ids are global, reused from the start when the list runs out
  task automatic push_sources(edge_beat_t header, int ids [$]);
    edge_beat_t beat;

    push_beat(header);
    for (int b = 0; b < (int'(header[94:86]) + 3) / 4; b++)
      begin
        beat = '0;
        for (int j = 0; j < 4; j++)
          beat[16 * j +: 16] = 16'(ids[(4 * b + j) % ids.size()]);
        push_beat(beat);
      end
  endtask

  task automatic push_listed(int degree, logic [15:0] id, int ids [$]);
    push_sources(header_beat(degree, id), ids);
  endtask

  function automatic void window_ids(ref int ids [$], input int first, input int count);
    ids.delete();
    for (int n = 0; n < count; n++)
      ids.push_back(int'(16'(16'(first + n) + model_base)));
  endfunction

  // header of the given degree followed by fewer beats than it needs
  task automatic push_truncated(int degree, int beats, int span);
    edge_beat_t beat;

    push_beat(header_beat(degree, 16'(random32())));
    for (int b = 0; b < beats; b++)
      begin
        beat = '0;
        for (int j = 0; j < 4; j++)
          beat[16 * j +: 16] = 16'(random_range(0, span - 1)) + model_base;
        push_beat(beat);
      end
  endtask

  task automatic test_rate(int destinations, int low, int high, string figure);
    int first;
    int begin_index;
    int end_index;
    longint edges;
    longint first_cycle;

    watchdog_cycles = 150000;
    push_loads(WINDOW_NODES, 0);
    wait_loads();
    first = header_count;
    first_cycle = cycle;
    for (int i = 0; i < destinations; i++)
      push_destination(random_range(low, high), 0, WINDOW_NODES, 0, 0);
    wait_drain(120000);

    // steady state from the 33rd header on
    begin_index = first + 32;
    end_index = first + destinations - 1;
    edges = 0;
    for (int i = begin_index; i < end_index; i++)
      edges += header_edges[i];
    $display("FIGURE %s %0.3f", figure,
             real'(edges) / real'(header_cycle[end_index] - header_cycle[begin_index]));
    if (figure == "edges_per_cycle")
      $display("FIGURE cycles %0d", cycle - first_cycle);
  endtask

  // lane 0 takes the first and the fifth destination, so lanes 1 to 3 end up with
  // two long ones each. those draw every source from bank 0 and outlast lane 0 by
  // far, and the degree-1 burst then goes to lane 0 alone. once the first result has
  // left, the fifth destination has its lane and its banks to itself, so lane 0 is
  // idle within the latency bound for its degree
  task automatic test_burst();
    int degrees [8] = '{128, 256, 256, 256, 32, 256, 256, 256};
    int ids [$];
    int first;

    first = header_count;
    foreach (degrees[i])
      begin
        ids.delete();
        for (int n = 0; n < degrees[i]; n++)
          if (i == 4)
            ids.push_back(int'(16'(8 * random_range(0, 255) + random_range(1, 7)) + model_base));
          else
            ids.push_back(int'(16'(8 * random_range(0, 255)) + model_base));
        push_listed(degrees[i], 16'(16'h7000 + i), ids);
      end
    wait_results(first + 1, 20000);
    wait_clk(2 * degrees[4] + 44);
    for (int i = 0; i < 8; i++)
      begin
        ids.delete();
        ids.push_back(int'(16'(8 * random_range(0, 255) + random_range(1, 7)) + model_base));
        push_listed(1, 16'(16'h7100 + i), ids);
      end
    wait_drain(20000);
  endtask

  // destination terms mirror one of their sources with the sign turned, so that
  // scores fall on both sides of zero. with one source, or one twice, each
  // output of the boundary part is the feature times S / 256
  task automatic test_arithmetic();
    logic [15:0] scales [15] = '{16'h0100, 16'h0000, 16'h0080, 16'h00fe, 16'h00ff, 16'h0101, 16'h010f, 16'h0110,
                                 16'h01fa, 16'h01fe, 16'h01ff, 16'h0202, 16'h03fe, 16'h8000, 16'hffff};
    logic [15:0] heavy_scales [6] = '{16'h0100, 16'h0001, 16'h0080, 16'h00ff, 16'h0101, 16'hffff};
    int heavy_degrees [5] = '{128, 129, 130, 256, 300};
    int first;
    int group;
    int degree;
    int ids [$];
    edge_beat_t header;
    logic [15:0] term;
    node_word_t shared;

    watchdog_cycles = 40000;

    // terms around the saturation of the conversion
    first = load_pointer;
    for (int n = 0; n < 128; n++)
      push_word(group_node(n / 8));
    wait_loads();
    for (int i = 0; i < 128; i++)
      begin
        group = random_range(0, 15);
        degree = random_range(2, 8);
        ids.delete();
        for (int j = 0; j < degree; j++)
          ids.push_back(int'(16'(first + 8 * group + random_range(0, 7)) + model_base));
        header = header_beat(degree, 16'(16'h6000 + i));
        for (int h = 0; h < HEADS; h++)
          begin
            term = source_term(memory[11'(16'(ids[random_range(0, degree - 1)]) - model_base)], h);
            term[15] = ~term[15];
            term[2:0] = 3'(random32());
            if (chance(25))
              term[14:7] = 8'(random_range(130, 138));
            header[16 * h +: 16] = term;
          end
        push_sources(header, ids);
      end
    wait_drain(8000);

    // outputs at the rounding and saturation boundaries
    first = load_pointer;
    for (int n = 0; n < 16; n++)
      push_word(boundary_node());
    wait_loads();
    foreach (scales[s])
      begin
        reg_write_register(ADDRESS_SCALE, {16'h0, scales[s]});
        for (int i = 0; i < 16; i++)
          begin
            ids.delete();
            ids.push_back(int'(16'(first + random_range(0, 15)) + model_base));
            if (chance(20))
              ids.push_back(ids[0]);
            else if (chance(20))
              ids.push_back(int'(16'(first + random_range(0, 15)) + model_base));
            push_listed(ids.size(), 16'(16'h6100 + 16 * s + i), ids);
          end
        wait_drain(3000);
      end

    // sums near the top of their range. at a weight of 255, 130 edges of 127 and
    // 129 edges of -128 are the fewest that pass 2^22 in magnitude
    first = load_pointer;
    shared = random_node(0);
    for (int n = 0; n < 16; n++)
      push_word(heavy_node(shared));
    wait_loads();
    window_ids(ids, first, 16);
    foreach (heavy_scales[s])
      begin
        reg_write_register(ADDRESS_SCALE, {16'h0, heavy_scales[s]});
        foreach (heavy_degrees[i])
          push_listed(heavy_degrees[i], 16'(16'h6200 + 8 * s + i), ids);
        wait_drain(4000);
      end

    // random scales over random sums
    first = load_pointer;
    push_loads(64, 0);
    wait_loads();
    for (int s = 0; s < 12; s++)
      begin
        reg_write_register(ADDRESS_SCALE, {16'h0, 16'(random32())});
        for (int i = 0; i < 12; i++)
          push_destination(random_range(1, 12), first, 64, 0, 0);
        wait_drain(3000);
      end
    check_status(1);
  endtask

  // the ingress gives a header to the lowest lane with two free slots, else to the
  // lowest with one. short destinations hold the lanes below the chosen one while the
  // older destination arrives, then destinations on bank 0 fill the other lanes (those
  // below twice), so that the newer one joins it during its pass one. the pair draws on
  // banks 1 to 7 alone, so that lane never sees a refusal
  task automatic lane_pair(int lane, bit newer, bit shifted, int older_ids [$], output int latency);
    int ids [$];
    int older;
    int degree;

    wait_drain(3000);
    for (int p = 0; p < lane; p++)
      begin
        ids = '{int'(16'(8 * random_range(0, 63)) + model_base)};
        push_listed(1, 16'(16'h3800 + p), ids);
      end
    older = header_count + lane;
    push_listed(older_ids.size(), 16'(16'h3900 + lane), older_ids);
    for (int x = 0; x < 3 + lane; x++)
      begin
        degree = (shifted && x == 2 + lane) ? 20 : 16;
        ids.delete();
        for (int n = 0; n < degree; n++)
          ids.push_back(int'(16'(8 * random_range(0, 63)) + model_base));
        push_listed(degree, 16'(16'h3a00 + x), ids);
      end
    if (newer)
      begin
        ids.delete();
        for (int n = 0; n < 8; n++)
          ids.push_back(int'(16'(8 * random_range(0, 63) + random_range(1, 7)) + model_base));
        push_listed(8, 16'(16'h3b00 + lane), ids);
      end
    wait_drain(3000);
    latency = int'(record_result_cycle[older % RING] - record_accept_cycle[older % RING]);
  endtask

  task automatic test_latency();
    int degrees [6] = '{0, 1, 4, 5, 255, 256};
    int r;
    int latency;
    int slack;
    int least;
    int ids [$];
    int alone;
    int paired;

    watchdog_cycles = 20000;
    push_loads(512, 0);
    wait_loads();
    least = 1000;
    foreach (degrees[i])
      begin
        wait_clk(20);
        push_destination(degrees[i], 0, 512, 0, 0);
        wait_drain(3000);
        r = (header_count - 1) % RING;
        latency = int'(record_result_cycle[r] - record_accept_cycle[r]);
        slack = 2 * degrees[i] + 44 - latency;
        $display("degree %0d latency %0d cycles, bound %0d", degrees[i], latency, 2 * degrees[i] + 44);
        if (slack < 0)
          fail($sformatf("degree %0d: latency %0d cycles over the bound", degrees[i], latency));
        if (slack < least)
          least = slack;
      end

    // the older destination goes first in either pass, so a newer one in its lane costs
    // it no cycle. half of its sources lie out of the window, so that its pass one reads
    // a replay word every other cycle, and the newer one arrives in both phases of that
    for (int lane = 0; lane < 4; lane++)
      begin
        ids.delete();
        for (int n = 0; n < 256; n++)
          if (n % 4 < 2)
            ids.push_back(int'(16'(8 * random_range(0, 63) + random_range(1, 7)) + model_base));
          else
            ids.push_back(int'(16'(WINDOW_NODES + n) + model_base));
        lane_pair(lane, 1'b0, 1'b0, ids, alone);
        for (int shifted = 0; shifted < 2; shifted++)
          begin
            lane_pair(lane, 1'b1, 1'(shifted), ids, paired);
            $display("lane %0d: older destination alone %0d cycles, with a newer one (shift %0d) %0d",
                     lane, alone, shifted, paired);
            if (paired != alone)
              fail($sformatf("lane %0d: a newer destination changed the latency of the older one from %0d to %0d cycles",
                             lane, alone, paired));
          end
      end
    $display("FIGURE dest_latency_slack %0d", least);
  endtask

  task automatic test_errors();
    int boundary_degrees [8] = '{256, 257, 258, 259, 260, 256, 260, 257};
    int nodes [$];
    int a;
    int b;

    watchdog_cycles = 40000;
    push_loads(512, 0);
    wait_loads();

    // degree 0 and 256 set no flag
    push_destination(0, 0, 512, 0, 0);
    push_destination(256, 0, 512, 0, 0);
    wait_drain(3000);
    check_status(1);

    // degree 257 to 511
    push_destination(257, 0, 512, 0, 0);
    push_destination(300, 0, 512, 0, 0);
    push_destination(511, 0, 512, 0, 0);
    wait_drain(5000);
    check_status(1);
    clear_status();

    // 64-beat boundary in both slots of each lane
    foreach (boundary_degrees[i])
      push_destination(boundary_degrees[i], 0, 512, 0, 0);
    wait_drain(8000);
    check_status(1);
    clear_status();

    // degree 300 cut short after exactly 64 and 65 beats
    push_truncated(300, 64, 512);
    push_destination(5, 0, 512, 0, 0);
    push_truncated(300, 65, 512);
    push_destination(3, 0, 512, 0, 0);
    wait_drain(5000);
    check_status(1);
    clear_status();

    // out of the window, some and all
    push_destination(12, 0, 512, 30, 0);
    push_destination(9, 0, 512, 100, 0);
    push_destination(3, 0, 512, 0, 0);
    wait_drain(3000);
    check_status(1);
    clear_status();

    // source beat where a header is due
    push_beat(source_beat(16'd1, 16'd2, 16'd3, 16'd4));
    push_destination(6, 0, 512, 0, 0);
    wait_drain(3000);
    check_status(1);
    clear_status();

    // header where a source beat is due, from an idle unit
    push_beat(header_beat(8, 16'h0a0a));
    push_beat(source_beat(16'd10, 16'd11, 16'd12, 16'd13));
    push_beat(header_beat(4, 16'h0b0b));
    push_beat(source_beat(16'd20, 16'd21, 16'd22, 16'd23));
    wait_drain(3000);
    a = (header_count - 2) % RING;
    b = (header_count - 1) % RING;
    if (record_accept_cycle[b] - record_slot_cycle[a][0] != 1 || record_slot_cycle[b][0] - record_accept_cycle[b] != 2)
      fail($sformatf("early header accepted %0d cycles after the last source beat and its own beat %0d after it, expected 1 and 2",
                     record_accept_cycle[b] - record_slot_cycle[a][0], record_slot_cycle[b][0] - record_accept_cycle[b]));
    push_beat(header_beat(5, 16'h0c0c));
    push_beat(header_beat(0, 16'h0d0d));
    push_beat(header_beat(1, 16'h0e0e));
    push_beat(source_beat(16'd30, 16'd31, 16'd32, 16'd33));
    wait_drain(3000);
    a = (header_count - 3) % RING;
    b = (header_count - 2) % RING;
    if (record_accept_cycle[b] - record_accept_cycle[a] != 1 ||
        record_accept_cycle[(b + 1) % RING] - record_accept_cycle[b] != 2)
      fail($sformatf("headers after a header of degree 5 accepted %0d and %0d cycles later, expected 1 and 2",
                     record_accept_cycle[b] - record_accept_cycle[a],
                     record_accept_cycle[(b + 1) % RING] - record_accept_cycle[b]));
    check_status(1);
    clear_status();

    // window wrapping past 0xffff
    reg_write_register(ADDRESS_BASE, 32'h0000fc00);
    expect_register(ADDRESS_BASE, 32'h0000fc00);
    push_loads(WINDOW_NODES, 0);
    wait_loads();
    nodes = '{'h0010, 'hfc00, 'h03ff, 'hffff, 'h0400, 'hfbff, 'h0000, 'h0011};
    push_listed(8, 16'h1040, nodes);
    push_destination(40, 0, WINDOW_NODES, 0, 0);
    wait_drain(3000);
    check_status(1);

    // status write 1 to clear
    push_destination(260, 0, WINDOW_NODES, 0, 0);
    push_beat(source_beat(16'd1, 16'd2, 16'd3, 16'd4));
    wait_drain(3000);
    if (status_must != 3'b111)
      fail("error cases did not raise every flag in the model");
    check_status(1);
    reg_write_register(ADDRESS_STATUS, 32'h2);
    check_status(1);
    reg_write_register(ADDRESS_STATUS, 32'h10);
    check_status(1);
    reg_write_register(ADDRESS_STATUS, 32'h5);
    expect_register(ADDRESS_STATUS, 32'h10);

    status_race();
    check_status(1);
  endtask

  // a stray beat sets FRAME in each cycle around a STATUS read and then around a
  // clear of FRAME. an error that the read misses in some cycle must survive the
  // clear in that cycle, which is the case of an error and a clear in one cycle
  task automatic status_race();
    bit seen [RACE_OFFSETS];
    bit kept [RACE_OFFSETS];
    logic [31:0] data;
    string seen_text;
    string kept_text;

    sweep_phase = -1.0;
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < RACE_OFFSETS; offset++)
        begin
          align_clocks();
          fork
            reg_access(1'(write), ADDRESS_STATUS, 32'h4, data);
            begin
              wait_clk(offset);
              #(period_ns * 0.25);
              push_beat(source_beat(16'd5, 16'd6, 16'd7, 16'd8));
              while (pending_beats() > 0 || edge_valid)
                @(posedge clk);
            end
          join
          if (write == 0)
            seen[offset] = data[FRAME_FLAG];
          else
            begin
              reg_read(ADDRESS_STATUS, data);
              kept[offset] = data[FRAME_FLAG];
            end
          reg_write_register(ADDRESS_STATUS, 32'h7);
        end

    seen_text = "";
    kept_text = "";
    for (int offset = 0; offset < RACE_OFFSETS; offset++)
      begin
        seen_text = {seen_text, seen[offset] ? "1" : "0"};
        kept_text = {kept_text, kept[offset] ? "1" : "0"};
        if (!seen[offset] && !kept[offset])
          fail($sformatf("FRAME error %0d cycles into a STATUS access was neither read nor kept", offset));
        if (offset > 0 && (seen[offset] && !seen[offset - 1] || kept[offset - 1] && !kept[offset]))
          fail($sformatf("FRAME error %0d cycles into a STATUS access: outcome out of order", offset));
      end
    $display("FRAME error against a STATUS access, by cycle: read sees %s, clear keeps %s", seen_text, kept_text);
    if (!seen[0] || seen[RACE_OFFSETS - 1] || kept[0] || !kept[RACE_OFFSETS - 1])
      fail("the STATUS sweep does not cross the access");
  endtask

  // reads and writes alternating with no idle cycle between them. every access
  // after the first is raised where reg_ack was seen low, and some keep reg_req
  // high for a few cycles after reg_ack
  task automatic register_sequence();
    logic [31:0] value;
    logic [15:0] scale;
    logic [15:0] base;

    reg_read(ADDRESS_SCALE, value);
    scale = value[15:0];
    base = model_base;
    raise_at_once = 1'b1;
    for (int i = 0; i < 36; i++)
      begin
        ack_hold_edges = random_range(0, 2);
        value = random32();
        case (i % 6)
          0: begin
               reg_write_register(ADDRESS_SCALE, value);
               scale = value[15:0];
             end
          1: expect_register(ADDRESS_SCALE, {16'h0, scale});
          2: begin
               reg_write_register(ADDRESS_BASE, value);
               base = value[15:0];
             end
          3: begin
               reg_write_register(ADDRESS_SCALE, value);
               scale = value[15:0];
             end
          4: expect_register(ADDRESS_BASE, {16'h0, base});
          default: check_status(1);
        endcase
      end
    expect_register(ADDRESS_SCALE, {16'h0, scale});
    raise_at_once = 1'b0;
    ack_hold_edges = 0;
  endtask

  // degree-1 headers every other cycle across an OUTPUT_SCALE write, in two sweeps one
  // cycle apart. the clocks meet alike at every write, so the new scale must hold from
  // one fixed acceptance cycle on. a header accepted where a source beat is due waits in
  // the ingress while the open destination closes, and must still take the value in
  // force when it was accepted
  task automatic scale_boundary();
    node_word_t word;
    int ids [$];
    int first;
    int old_count;
    int new_count;
    int offset;
    int last_old;
    int first_new;
    int lead;
    int r;
    longint start_cycle;
    realtime start_time;
    logic [15:0] old_scale;
    logic [15:0] new_scale;

    word = random_node(0);
    for (int b = 0; b < 16; b++)
      word[8 * b +: 8] = (b % 3 == 0) ? 8'hb0 : 8'd100;
    push_word(word);
    wait_loads();
    ids.push_back(int'(16'((load_pointer + WINDOW_NODES - 1) % WINDOW_NODES) + model_base));
    sweep_phase = -1.0;
    last_old = -1000;
    first_new = 1000;
    lead = 0;
    for (int shift = 0; shift < 2; shift++)
      begin
        new_scale = (model_scale == 16'h00c0) ? 16'h0100 : 16'h00c0;
        first = header_count;
        align_clocks();
        start_cycle = cycle;
        start_time = clk_rise_time;
        fork
          reg_write_register(ADDRESS_SCALE, {16'h0, new_scale});
          begin
            // start from a clk edge, because the aligned reg_clk edge can fall just before one
            wait_clk(shift + 1);
            #(period_ns * 0.25);
            for (int i = 0; i < 24; i++)
              push_listed(1, 16'(16'h5200 + 24 * shift + i), ids);
          end
        join
        wait_drain(3000);
        if (shift == 0)
          lead = int'(record_accept_cycle[first % RING] - start_cycle);
        old_count = 0;
        new_count = 0;
        for (int h = first; h < header_count; h++)
          begin
            offset = int'(record_accept_cycle[h % RING] - start_cycle);
            if (record_scale_taken[h % RING] == new_scale)
              begin
                new_count++;
                if (offset < first_new)
                  first_new = offset;
              end
            else
              begin
                old_count++;
                if (offset > last_old)
                  last_old = offset;
                if (new_count > 0)
                  fail($sformatf("header %0d of the scale sweep took the old scale after a header that took %h",
                                 h - first, new_scale));
              end
          end
        $display("scale sweep %0d: %0d headers took the old value, %0d the new", shift, old_count, new_count);
        if (old_count == 0 || new_count == 0)
          fail("the scale sweep does not cross the write");
      end
    $display("new scale from cycle %0d of the aligned access, reg_ack in cycle %0d", first_new,
             int'((reg_ack_rise_time - start_time) / period_ns));
    if (first_new - last_old != 1)
      fail($sformatf("the scale sweeps switch in no single cycle: last old header in cycle %0d, first new in %0d",
                     last_old, first_new));

    // a header held in the ingress across the switch
    for (int late = 0; late < 2; late++)
      begin
        old_scale = model_scale;
        new_scale = (model_scale == 16'h00c0) ? 16'h0100 : 16'h00c0;
        first = header_count;
        if (first_new - 2 + late - lead < 1)
          begin
            fail("the scale switch comes too early for the held header");
            break;
          end
        align_clocks();
        start_cycle = cycle;
        fork
          reg_write_register(ADDRESS_SCALE, {16'h0, new_scale});
          begin
            wait_clk(first_new - 2 + late - lead);
            #(period_ns * 0.25);
            push_beat(header_beat(8, 16'(16'h5300 + late)));
            push_beat(source_beat(16'(ids[0]), 16'(ids[0]), 16'(ids[0]), 16'(ids[0])));
            push_listed(1, 16'(16'h5310 + late), ids);
          end
        join
        wait_drain(3000);
        r = (first + 1) % RING;
        offset = int'(record_accept_cycle[r] - start_cycle);
        if (offset != first_new - 1 + late)
          fail($sformatf("held header accepted in cycle %0d of the aligned access, expected %0d", offset, first_new - 1 + late));
        else if (record_scale_taken[r] !== (late ? new_scale : old_scale))
          fail($sformatf("header accepted in cycle %0d and held in the ingress took scale %h, expected %h",
                         offset, record_scale_taken[r], late ? new_scale : old_scale));
      end
    clear_status();
  endtask

  task automatic test_registers();
    int nodes [$];

    watchdog_cycles = 40000;

    // reset values and unmapped addresses
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_SCALE, 32'h100);
    expect_register(ADDRESS_BASE, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h10);
    for (int address = 4; address < 16; address++)
      expect_register(address, 32'h0);

    // writes
    reg_write_register(ADDRESS_SCALE, 32'habcd0180);
    expect_register(ADDRESS_SCALE, 32'h180);
    reg_write_register(ADDRESS_BASE, 32'h12345678);
    expect_register(ADDRESS_BASE, 32'h5678);
    reg_write_register(ADDRESS_ID, 32'hffffffff);
    reg_write_register(ADDRESS_STATUS, 32'hffffffff);
    for (int address = 4; address < 16; address++)
      reg_write_register(address, 32'hffffffff);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_SCALE, 32'h180);
    expect_register(ADDRESS_BASE, 32'h5678);
    expect_register(ADDRESS_STATUS, 32'h10);
    for (int address = 4; address < 16; address++)
      expect_register(address, 32'h0);

    register_sequence();

    // a base write returns the load pointer to 0
    push_loads(100, 0);
    wait_loads();
    reg_write_register(ADDRESS_BASE, 32'h0100);
    push_loads(16, 0);
    wait_loads();
    window_ids(nodes, 0, 16);
    for (int n = 96; n < 100; n++)
      nodes.push_back(n + 16'h0100);
    push_listed(20, 16'h2000, nodes);
    wait_drain(2000);
    reg_write_register(ADDRESS_BASE, 32'h0100);
    push_loads(4, 0);
    wait_loads();
    window_ids(nodes, 0, 8);
    push_listed(8, 16'h2001, nodes);
    wait_drain(2000);

    // scale writes in mid-traffic
    result_ready_percent = 70;
    for (int i = 0; i < 80; i++)
      push_destination(random_range(1, 8), 0, 100, 0, 0);
    wait_clk(60);
    reg_write_register(ADDRESS_SCALE, 32'h0040);
    wait_clk(100);
    reg_write_register(ADDRESS_SCALE, 32'h0300);
    if (pending_beats() == 0)
      fail("traffic ended before the scale writes were acknowledged");
    wait_drain(5000);
    result_ready_percent = 100;
    expect_register(ADDRESS_SCALE, 32'h300);

    scale_boundary();

    // base write in mid-traffic, with only headers of degree 0 in its window
    for (int i = 0; i < 30; i++)
      push_destination(random_range(1, 40), 0, 100, 0, 0);
    while (pending_beats() > 0)
      @(posedge clk);
    for (int i = 0; i < 60; i++)
      push_destination(0, 0, 1, 0, 0);
    reg_write_register(ADDRESS_BASE, 32'h7f00);
    push_loads(32, 0);
    for (int i = 0; i < 30; i++)
      push_destination(random_range(1, 40), 0, 32, 0, 0);
    wait_loads();
    wait_drain(5000);
    check_status(1);
  endtask

  task automatic scramble(int cycles);
    reg_checks_on = 1'b0;
    x_check_on = 1'b0;
    suppress_until_flush = 1'b1;
    scan_en = 1'b1;
    scramble_on = 1'b1;
    repeat (cycles / 5)
      begin
        @(posedge reg_clk);
        #(DRIVE_SKEW_NS);
        reg_req = 1'(random32());
        reg_write = 1'(random32());
        reg_addr = 4'(random32());
        reg_wdata = random32();
      end
    @(posedge reg_clk);
    #(DRIVE_SKEW_NS);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 4'h0;
    reg_wdata = 32'h0;
    @(posedge clk);
    scramble_on = 1'b0;
    scan_en = 1'b0;
    wait_clk(2);
    #(period_ns * 0.3);
  endtask

  task automatic wait_core_flushed();
    while (!(rst_n === 1'b0 && core_low_edges > RESET_ENTRY_EDGES))
      @(posedge clk);
  endtask

  task automatic wait_reset_over();
    while (!(rst_n && reg_rst_n))
      @(posedge clk);
  endtask

  // traffic held at the ports through the reset and taken right after it
  task automatic first_cycle_traffic();
    wait_core_flushed();
    push_loads(16, 0);
    push_beat(header_beat(0, 16'h5a5a));
    wait (rst_n === 1'b1);
    wait_loads();
    push_destination(12, 0, 16, 0, 0);
    wait_drain(3000);
  endtask

  task automatic expect_reset_values();
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_SCALE, 32'h100);
    expect_register(ADDRESS_BASE, 32'h0);
    check_status(1);
  endtask

  task automatic test_resets();
    logic [31:0] data;

    watchdog_cycles = 60000;

    // core reset alone in mid-traffic
    push_loads(256, 0);
    wait_loads();
    reg_write_register(ADDRESS_SCALE, 32'h0200);
    reg_write_register(ADDRESS_BASE, 32'h0040);
    push_loads(300, 0);
    wait_loads();
    result_ready_percent = 80;
    for (int i = 0; i < 40; i++)
      push_destination(random_range(1, 64), 0, 300, 5, 0);
    push_loads(500, 0);
    wait_clk(150);
    #(period_ns * 0.4);
    fork
      apply_reset(1'b1, 1'b0, RESET_MIN_CLK_CYCLES, 0);
      first_cycle_traffic();
      begin
        wait (rst_n === 1'b1);
        reg_read(ADDRESS_SCALE, data);
        if (data !== 32'h100)
          fail($sformatf("OUTPUT_SCALE read in the first cycle after the core reset gives %h", data));
      end
    join
    result_ready_percent = 100;
    expect_reset_values();

    // register port reset alone in mid-traffic
    reg_write_register(ADDRESS_SCALE, 32'h0180);
    for (int i = 0; i < 30; i++)
      push_destination(random_range(1, 32), 0, 16, 0, 0);
    wait_clk(40);
    @(posedge reg_clk);
    #1.1;
    apply_reset(1'b0, 1'b1, 0, RESET_MIN_REG_CYCLES);
    reg_write_register(ADDRESS_SCALE, 32'h0280);
    wait_drain(5000);
    expect_register(ADDRESS_SCALE, 32'h280);
    expect_register(ADDRESS_BASE, 32'h0);

    // both together in mid-traffic
    reg_write_register(ADDRESS_BASE, 32'h0333);
    push_loads(64, 0);
    wait_loads();
    for (int i = 0; i < 30; i++)
      push_destination(random_range(1, 32), 0, 64, 0, 0);
    wait_clk(80);
    #(period_ns * 0.6);
    fork
      apply_reset(1'b1, 1'b1, RESET_MIN_CLK_CYCLES, RESET_MIN_REG_CYCLES);
      first_cycle_traffic();
      begin
        wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
        reg_read(ADDRESS_BASE, data);
        if (data !== 32'h0)
          fail($sformatf("WINDOW_BASE read in the first cycle after both resets gives %h", data));
      end
    join
    expect_reset_values();

    // scan-like random state, then both resets
    for (int round = 0; round < 3; round++)
      begin
        scramble(400);
        fork
          apply_reset(1'b1, 1'b1, RESET_MIN_CLK_CYCLES, RESET_MIN_REG_CYCLES);
          begin
            repeat (REG_RESET_ENTRY_EDGES + 1) @(posedge reg_clk);
            reg_checks_on = 1'b1;
          end
          first_cycle_traffic();
        join
        x_check_on = 1'b1;
        wait_clk(4);
        if ($isunknown({edge_ready, load_ready, result_valid, reg_ack}))
          fail("control output unknown after both resets");
        if (reg_ack !== 1'b0)
          fail("register port not idle after both resets");
        expect_reset_values();
      end
  endtask

  string transfer_outcome = "";

  // kind 0 is the core reset, 1 the register port reset and 2 both. A
  // negative cycle asserts the reset before reg_req rises
  task automatic transfer_case(int kind, int edge_number, bit write);
    logic [15:0] old_base;
    logic [15:0] new_base;
    logic [31:0] ack_data;
    logic [31:0] value;
    realtime raise_time;
    bit ack_before;
    int nodes [$];

    old_base = 16'(random32());
    new_base = old_base ^ 16'h5a5a;
    reg_write_register(ADDRESS_BASE, {16'h0, old_base});
    ack_before = 1'b0;
    raise_time = 0.0;
    fork
      begin
        int edges;

        @(posedge reg_clk);
        repeat (edge_number < 0 ? -edge_number : 0) @(posedge reg_clk);
        #(DRIVE_SKEW_NS);
        raise_time = $realtime;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = write ? 4'(ADDRESS_BASE) : 4'(ADDRESS_ID);
        reg_wdata = {16'hffff, new_base};
        edges = 0;
        do begin
          @(posedge reg_clk);
          #(DRIVE_SKEW_NS);
          edges++;
        end while (reg_ack !== 1'b1 && edges < 400);
        ack_data = reg_rdata;
        if (edges >= 400)
          fail("no reg_ack after the reset");
        reg_req = 1'b0;
        reg_write = 1'b0;
        edges = 0;
        do begin
          @(posedge reg_clk);
          #(DRIVE_SKEW_NS);
          edges++;
        end while (reg_ack !== 1'b0 && edges < 400);
      end
      begin
        @(posedge reg_clk);
        repeat (edge_number > 0 ? edge_number : 0) @(posedge reg_clk);
        #1.1;
        apply_reset(kind != 1, kind != 0, RESET_MIN_CLK_CYCLES, RESET_MIN_REG_CYCLES);

        // reg_ack can rise only before the front end sees the reset
        ack_before = raise_time > 0.0 && reg_ack_rise_time > raise_time;
        if (kind == 1 || (kind == 0 && ack_before))
          push_loads(32, 0);
      end
    join
    wait_reset_over();
    if (!(kind == 1 || (kind == 0 && ack_before)))
      push_loads(32, 0);
    wait_loads();

    // a request held at the last edge before reg_rst_n rose is acknowledged without an access
    reg_read(ADDRESS_BASE, value);
    if (write)
      case (kind)
        0: begin
             if (ack_before && value !== 32'h0)
               fail($sformatf("core reset in cycle %0d: acknowledged write not wiped, base %h", edge_number, value));
             if (edge_number <= 0 && value !== {16'h0, new_base})
               fail($sformatf("core reset in cycle %0d: unacknowledged write lost, base %h", edge_number, value));
             if (value !== 32'h0 && value !== {16'h0, new_base})
               fail($sformatf("core reset in cycle %0d: base %h", edge_number, value));
           end
        1: begin
             if (!request_held && value !== {16'h0, new_base})
               fail($sformatf("port reset in cycle %0d: acknowledged write lost, base %h", edge_number, value));
             if (value !== {16'h0, old_base} && value !== {16'h0, new_base})
               fail($sformatf("port reset in cycle %0d: base %h", edge_number, value));
           end
        default:
          if (value !== 32'h0)
            fail($sformatf("both resets in cycle %0d: base %h", edge_number, value));
      endcase
    else if (request_held && ack_data !== 32'h0)
      fail($sformatf("read held through the port reset in cycle %0d acknowledged with reg_rdata %h",
                     edge_number, ack_data));
    else if (!request_held && ack_data !== ID_VALUE)
      fail($sformatf("read acknowledged before the port reset in cycle %0d gives %h", edge_number, ack_data));

    if (value === {16'h0, new_base})
      transfer_outcome = {transfer_outcome, " new"};
    else if (value === {16'h0, old_base})
      transfer_outcome = {transfer_outcome, " old"};
    else
      transfer_outcome = {transfer_outcome, " reset"};

    // a second write after the loads would move them
    model_base = value[15:0];
    window_ids(nodes, 0, 32);
    push_listed(32, 16'(edge_number), nodes);
    wait_drain(2000);
    if (kind != 1)
      expect_register(ADDRESS_SCALE, 32'h100);
  endtask

  task automatic test_reset_transfer();
    logic [31:0] data;
    int span;
    string names [4] = '{"core reset, write", "port reset, write", "both resets, write", "port reset, read"};

    watchdog_cycles = 80000;
    reg_read(ADDRESS_ID, data);
    span = last_ack_edges + 4;
    $display("register read acknowledged after %0d reg_clk cycles", last_ack_edges);
    for (int kind = 0; kind < 4; kind++)
      begin
        transfer_outcome = "";
        for (int edge_number = -2; edge_number <= span; edge_number++)
          transfer_case(kind == 3 ? 1 : kind, edge_number, kind != 3);
        $display("%s, base after a reset in each cycle:%s", names[kind], transfer_outcome);
      end
  endtask

  task automatic test_ordering();
    int nodes [$];
    int aligned;
    int first;
    int r;
    int unchecked;
    edge_beat_t beat;
    node_word_t word;

    watchdog_cycles = 40000;
    push_loads(WINDOW_NODES, 0);
    wait_loads();

    // a load taken with the source beat that names the node
    aligned = 0;
    for (int round = 0; round < 4; round++)
      begin
        wait_drain(2000);
        push_beat(header_beat(16, 16'(16'h3000 + round)));
        wait_headers(header_count + 1, 100);
        first = load_pointer;
        for (int b = 0; b < 4; b++)
          begin
            beat = source_beat(16'(first + b), 16'(random_range(1024, 2047)), 16'(first + b),
                               16'(first + b / 2));
            push_beat(beat);
            push_loads(1, 0);
          end
        wait_drain(2000);
        r = (header_count - 1) % RING;
        for (int b = 0; b < 4; b++)
          if (record_slot_cycle[r][4 * b] == load_cycle[first + b])
            aligned++;
      end
    $display("loads taken in the cycle of their source beat: %0d of 16", aligned);
    if (aligned == 0)
      fail("no load was taken in the cycle of its source beat");

    // a node reloaded between the passes
    wait_drain(2000);
    first = load_pointer;
    window_ids(nodes, first, 256);
    push_listed(256, 16'h4000, nodes);
    push_destination(32, 1024, 1024, 0, 0);
    push_destination(32, 1024, 1024, 0, 0);
    wait_headers(header_count + 3, 2000);
    wait_clk(100);
    load_gap_percent = 50;
    push_loads(256, 0);
    push_destination(48, 1024, 1024, 0, 0);
    wait_loads();
    load_gap_percent = 0;
    push_listed(64, 16'h4001, nodes);
    wait_drain(5000);
    if (unchecked_count == 0)
      fail("the reloaded destination was not recognized");

    // outputs of a reloaded destination are free, but the stream keeps its framing
    check_status(1);

    // the first source is reloaded between its two gathers with terms far above
    // every score of pass one, so its pass-two weight is clamped to 255
    first = load_pointer;
    nodes.delete();
    nodes.push_back(int'(16'(first) + model_base));
    for (int n = 1; n < 128; n++)
      nodes.push_back(int'(16'((first + random_range(1, WINDOW_NODES - 1)) % WINDOW_NODES) + model_base));
    push_listed(128, 16'h4002, nodes);
    wait_headers(header_count + 1, 200);
    wait_clk(40);
    word = random_node(0);
    for (int h = 0; h < HEADS; h++)
      word[128 + 16 * h +: 16] = 16'h44ff;
    push_word(word);
    unchecked = unchecked_count;
    wait_loads();
    wait_drain(3000);
    if (unchecked_count != unchecked + 1)
      fail("the destination whose score was lifted was not recognized as reloaded");
    check_status(1);
  endtask

  task automatic test_backpressure();
    int accepted;
    int quiet;

    watchdog_cycles = 40000;
    push_loads(512, 0);
    wait_loads();
    for (int round = 0; round < 2; round++)
      begin
        result_ready_percent = 0;
        for (int i = 0; i < 40; i++)
          push_destination(random_range(1, 24), 0, 512, 0, 0);
        quiet = 0;
        accepted = edge_beats_accepted;
        while (quiet < 300)
          begin
            @(posedge clk);
            quiet = (edge_beats_accepted == accepted) ? quiet + 1 : 0;
            accepted = edge_beats_accepted;
          end
        $display("edge stream stopped with %0d destinations outstanding", header_count - result_count);
        if (header_count - result_count < DISPATCH_LIMIT)
          fail($sformatf("edge stream stopped at %0d outstanding destinations, expected %0d or %0d",
                         header_count - result_count, DISPATCH_LIMIT, DISPATCH_LIMIT + 1));
        if (pending_beats() == 0)
          fail("traffic ended before the stream stopped");
        check_status(0);
        result_ready_percent = round == 0 ? 100 : 35;
        wait_drain(20000);
      end
    check_status(1);
  endtask

  task automatic test_mixed();
    int count;

    watchdog_cycles = 120000;
    push_loads(WINDOW_NODES, 8);
    wait_loads();
    for (int phase = 0; phase < 6; phase++)
      begin
        edge_gap_percent = random_range(0, 40);
        load_gap_percent = random_range(0, 60);
        result_ready_percent = random_range(30, 100);
        if (phase % 2 == 1)
          reg_write_register(ADDRESS_BASE, random32());
        for (int i = 0; i < 30; i++)
          case (random_range(0, 19))
            0: push_truncated(random_range(5, 40), random_range(0, 1), WINDOW_NODES);
            1: push_beat(source_beat(16'(random32()), 16'(random32()), 16'(random32()), 16'(random32())));
            2, 3: push_destination(random_range(0, 8), 0, WINDOW_NODES, 5, 10);
            4: push_destination(random_range(257, 511), 0, WINDOW_NODES, 2, 10);
            5, 6: push_destination(random_range(65, 256), 0, WINDOW_NODES, 2, 10);
            default: push_destination(random_range(1, 64), 0, WINDOW_NODES, 3, 10);
          endcase
        push_destination(random_range(1, 16), 0, WINDOW_NODES, 0, 10);
        count = random_range(0, 64);
        push_loads(count, 8);
        if (phase % 3 == 2)
          begin
            wait_clk(random_range(10, 200));
            reg_write_register(ADDRESS_SCALE, 32'(random_range(1, 65535)));
          end
        wait_loads();
        wait_drain(40000);
        check_status(1);
        clear_status();
      end
    edge_gap_percent = 0;
    load_gap_percent = 0;
    result_ready_percent = 100;
  endtask

  initial begin
    int seed;

    for (int n = 0; n < WINDOW_NODES; n++)
      begin
        memory[n] = '0;
        load_cycle[n] = -1;
        node_known[n] = 1'b0;
      end
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
    void'($value$plusargs("test=%s", test_name));
    check_model();
    initial_reset();

    case (test_name)
      "workload": test_rate(520, 1, 256, "edges_per_cycle");
      "low_degree":
        begin
          test_rate(900, 8, 32, "edges_per_cycle_low_degree");
          test_burst();
        end
      "latency": test_latency();
      "errors": test_errors();
      "regs": test_registers();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "mixed": test_mixed();
      "arithmetic": test_arithmetic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
