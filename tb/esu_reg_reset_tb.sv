module esu_reg_reset_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.85;
  localparam real DRIVE_SKEW_NS = 0.2;
  // random times lie 5 ps off a 10 ps grid, which keeps them off every reg_clk edge
  localparam real GRID_NS = 0.01;
  localparam real GRID_OFFSET_NS = 0.005;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int ACK_QUIET_EDGES = 4;
  localparam int READY_EDGES = 8;
  localparam int ACK_LIMIT_EDGES = 400;
  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_SCALE = 1;
  localparam int ADDRESS_BASE = 2;
  localparam int ADDRESS_STATUS = 3;
  localparam logic [31:0] ID_REVISION_1 = 32'h45535501;
  localparam logic [31:0] ID_REVISION_2 = 32'h45535502;
  localparam logic [31:0] SCALE_RESET = 32'h00000100;
  localparam logic [31:0] BASE_RESET = 32'h00000000;
  localparam logic [31:0] STATUS_RESET = 32'h00000010;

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
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // run state
  string test_name = "read_sweep";
  int errors = 0;
  bit monitor_on = 1'b0;
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic realtime random_time(realtime low, realtime high);
    return low + GRID_NS * random_range(0, int'((high - low) / GRID_NS) - 1) + GRID_OFFSET_NS;
  endfunction

  function automatic string kind_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // register model, for accesses away from any reset
  logic [15:0] model_scale = 16'h0100;
  logic [15:0] model_base = 16'h0000;

  function automatic void model_reset();
    model_scale = SCALE_RESET[15:0];
    model_base = BASE_RESET[15:0];
  endfunction

  function automatic void model_write(int address, logic [31:0] data);
    if (address == ADDRESS_SCALE)
      model_scale = data[15:0];
    if (address == ADDRESS_BASE)
      model_base = data[15:0];
  endfunction

  // only the reserved bits of STATUS are checked, as the edge stream moves the rest
  function automatic bit model_matches(int address, logic [31:0] data);
    case (address)
      ADDRESS_ID: return data === ID_REVISION_1 || data === ID_REVISION_2;
      ADDRESS_SCALE: return data === {16'h0, model_scale};
      ADDRESS_BASE: return data === {16'h0, model_base};
      ADDRESS_STATUS: return data[31:5] === '0;
      default: return data === 32'h0;
    endcase
  endfunction

  // reg_clk edges in and after each reset, counted at the edge
  int core_in_edges = 0;
  int core_out_edges = 1000;
  int core_last_edges = 0;
  int port_in_edges = 0;
  int port_out_edges = 1000;
  int port_last_edges = 0;

  always @(posedge reg_clk) begin
    if (rst_n === 1'b0)
      begin
        core_in_edges++;
        core_out_edges = 0;
      end
    else
      begin
        if (core_in_edges > 0)
          core_last_edges = core_in_edges;
        core_in_edges = 0;
        core_out_edges++;
      end
    if (reg_rst_n === 1'b0)
      begin
        port_in_edges++;
        port_out_edges = 0;
      end
    else
      begin
        if (port_in_edges > 0)
          port_last_edges = port_in_edges;
        port_in_edges = 0;
        port_out_edges++;
      end
  end

  // acknowledges of the current access, sampled between reg_clk edges
  realtime ack_rise_times [$];
  logic [31:0] ack_values [$];
  bit ack_seen = 1'b0;

  function automatic bit ack_must_be_low();
    return core_in_edges >= ACK_QUIET_EDGES || port_in_edges >= ACK_QUIET_EDGES
           || (core_out_edges == 1 && core_last_edges >= ACK_QUIET_EDGES)
           || (port_out_edges == 1 && port_last_edges >= ACK_QUIET_EDGES);
  endfunction

  always @(negedge reg_clk) begin
    if (monitor_on)
      begin
        if (ack_must_be_low() && reg_ack !== 1'b0)
          fail($sformatf("reg_ack %b in reset (rst_n %b for %0d edges, reg_rst_n %b for %0d edges)",
                         reg_ack, rst_n, rst_n ? core_out_edges : core_in_edges,
                         reg_rst_n, reg_rst_n ? port_out_edges : port_in_edges));
        if (reg_ack === 1'b1 && !ack_seen)
          begin
            if (reg_req !== 1'b1)
              fail($sformatf("reg_ack rose with reg_req low, reg_rdata %h", reg_rdata));
            ack_rise_times.push_back($realtime);
            ack_values.push_back(reg_rdata);
          end
        else if (reg_ack === 1'b1 && ack_values.size() > 0 && reg_rdata !== ack_values[$])
          fail($sformatf("reg_rdata moved from %h to %h while reg_ack is high", ack_values[$], reg_rdata));
      end
    ack_seen = reg_ack === 1'b1;
  end

  // edge stream and load port
  logic [95:0] edge_queue [$];
  logic [191:0] load_queue [$];
  int result_ready_percent = 100;
  bit results_allowed = 1'b0;
  int clk_low_edges = 0;
  int clk_high_edges = 1000;
  int results_seen = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      begin
        clk_low_edges++;
        clk_high_edges = 0;
      end
    else
      begin
        clk_low_edges = 0;
        clk_high_edges++;
      end

    // the outputs fall at the fifth clk edge into rst_n, and this block reads
    // them before each edge acts, hence the sixth
    if (monitor_on)
      begin
        if (clk_low_edges > 5 && {edge_ready, load_ready, result_valid} !== 3'b000)
          fail($sformatf("edge_ready %b, load_ready %b, result_valid %b in core reset",
                         edge_ready, load_ready, result_valid));
        if (clk_high_edges > READY_EDGES && load_ready !== 1'b1)
          fail($sformatf("load_ready %b %0d clk edges after the core reset", load_ready, clk_high_edges));
        if (clk_high_edges == READY_EDGES + 1 && edge_queue.size() == 0 && edge_ready !== 1'b1)
          fail("edge_ready low eight clk edges after the core reset");
        if (result_valid === 1'b1 && !results_allowed)
          fail($sformatf("result %h leaves after the core reset dropped its destinations", result_data));
      end
    if (clk_low_edges == 5)
      results_allowed = 1'b0;
    if (result_valid === 1'b1 && result_ready)
      results_seen++;

    if (edge_valid && edge_ready === 1'b1)
      void'(edge_queue.pop_front());
    edge_valid <= edge_queue.size() > 0;
    if (edge_queue.size() > 0)
      edge_data <= edge_queue[0];
    if (load_valid && load_ready === 1'b1)
      void'(load_queue.pop_front());
    load_valid <= load_queue.size() > 0;
    if (load_queue.size() > 0)
      load_data <= load_queue[0];
    result_ready <= random_range(0, 99) < result_ready_percent;
  end

  // reg_req rises at raise_time, or just after the next reg_clk edge when
  // raise_time is negative, and falls after the first reg_ack sampled at or
  // after release_time
  task automatic access(input bit write, input int address, input logic [31:0] data,
                        input realtime raise_time, input realtime release_time,
                        output logic [31:0] read_data);
    int edges;

    if (raise_time < 0.0)
      begin
        @(posedge reg_clk);
        #(DRIVE_SKEW_NS);
      end
    else if (raise_time > $realtime)
      #(raise_time - $realtime);
    ack_rise_times.delete();
    ack_values.delete();
    reg_write = write;
    reg_addr = 4'(address);
    reg_wdata = data;
    reg_req = 1'b1;

    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (!(reg_ack === 1'b1 && $realtime >= release_time) && edges < ACK_LIMIT_EDGES);
    read_data = reg_rdata;
    if (edges >= ACK_LIMIT_EDGES)
      fail($sformatf("no reg_ack for the %s of 0x%0h", kind_name(write), address));

    @(posedge reg_clk);
    #(DRIVE_SKEW_NS);
    reg_req = 1'b0;
    reg_write = 1'b0;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < ACK_LIMIT_EDGES);
    if (edges >= ACK_LIMIT_EDGES)
      fail("reg_ack stays high after reg_req fell");
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] read_data;

    access(1'b1, address, data, -1.0, 0.0, read_data);
    if (read_data !== 32'h0)
      fail($sformatf("write of 0x%0h acknowledged with reg_rdata %h", address, read_data));
    model_write(address, data);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string when);
    logic [31:0] read_data;

    access(1'b0, address, 32'h0, -1.0, 0.0, read_data);
    if (read_data !== expected)
      fail($sformatf("register 0x%0h reads %h %s, expected %h", address, read_data, when, expected));

    // the model takes the value read, to report a wrong register once
    model_write(address, read_data);
  endtask

  task automatic expect_reset_values(input string when);
    expect_register(ADDRESS_SCALE, SCALE_RESET, when);
    expect_register(ADDRESS_BASE, BASE_RESET, when);
    expect_register(ADDRESS_STATUS, STATUS_RESET, when);
  endtask

  // resets at absolute times, each for its minimum length
  task automatic core_reset_at(input realtime fall_time);
    #(fall_time - $realtime) rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES) rst_n = 1'b1;
  endtask

  task automatic port_reset_at(input realtime fall_time);
    #(fall_time - $realtime) reg_rst_n = 1'b0;
    #(REG_PERIOD_NS * PORT_RESET_CYCLES) reg_rst_n = 1'b1;
  endtask

  task automatic wait_reset_over();
    while (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
      @(posedge reg_clk);
  endtask

  task automatic initial_reset();
    repeat (CORE_RESET_CYCLES + 8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    monitor_on = 1'b1;
    if (reg_ack !== 1'b0)
      fail("reg_ack high after the initial reset");
  endtask

  // start states from register traffic and a busy edge stream
  function automatic logic [95:0] header_beat(int degree);
    logic [95:0] beat;

    beat = {random32(), random32(), random32()};
    beat[95] = 1'b1;
    beat[94:86] = 9'(degree);
    return beat;
  endfunction

  function automatic logic [95:0] source_beat();
    logic [95:0] beat;

    beat = {random32(), random32(), random32()};
    beat[95] = 1'b0;
    for (int j = 0; j < 4; j++)
      if (random_range(0, 1) == 0)
        beat[16 * j +: 16] = model_base + 16'(random_range(0, 2047));
    return beat;
  endfunction

  task automatic stream_traffic();
    int degree;
    int beats;
    int limit;

    results_allowed = 1'b1;
    result_ready_percent = random_range(0, 2) * 50;
    repeat (random_range(0, 24))
      load_queue.push_back({random32(), random32(), random32(), random32(), random32(), random32()});

    // the unit takes up to ten destinations in full while their results are held back
    repeat (random_range(1, 10))
      begin
        if (random_range(0, 5) == 0)
          edge_queue.push_back(source_beat());
        degree = random_range(0, 7) == 0 ? random_range(257, 300) : random_range(0, 12);
        beats = (degree + 3) / 4;
        if (beats > 0 && random_range(0, 7) == 0)
          beats--;
        edge_queue.push_back(header_beat(degree));
        repeat (beats)
          edge_queue.push_back(source_beat());
      end

    limit = 4000;
    while ((edge_queue.size() > 0 || load_queue.size() > 0 || edge_valid || load_valid) && limit > 0)
      begin
        @(posedge clk);
        limit--;
      end
    if (limit == 0)
      fail($sformatf("%0d edge beats and %0d loads not taken", edge_queue.size(), load_queue.size()));
    repeat (random_range(0, 12)) @(posedge clk);
  endtask

  task automatic register_traffic();
    logic [31:0] read_data;
    int address;

    repeat (random_range(1, 4))
      begin
        address = random_range(0, 9) < 7 ? random_range(1, 3) : random_range(0, 15);
        if (random_range(0, 1) == 0)
          write_register(address, random32());
        else
          begin
            access(1'b0, address, 32'h0, -1.0, 0.0, read_data);
            if (!model_matches(address, read_data))
              fail($sformatf("register 0x%0h reads %h between resets", address, read_data));
          end
      end
  endtask

  // read across rst_n alone, with the reset swept over the acknowledge's crossing
  task automatic test_read_sweep();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] read_data;
    realtime delay;
    realtime fall_time;
    realtime rise_time;
    int trials;
    int early;
    int late;
    int again;
    int wrong;
    int errors_before;
    bit hold;
    string when;

    previous = 32'h0;
    wrong = 0;
    trials = 0;
    early = 0;
    late = 0;
    again = 0;
    for (int step = 0; step <= 160; step++)
      for (int h = 0; h < 2; h++)
        begin
          hold = h[0];
          delay = 6.05 + 0.1 * step;
          do
            value = {22'h0, 2'b10, 8'(random32())};
          while (value == previous);
          previous = value;
          write_register(ADDRESS_SCALE, value);

          // with hold set, reg_req stays high until reg_ack rises after the reset
          @(posedge reg_clk);
          #(DRIVE_SKEW_NS);
          fall_time = $realtime + delay;
          rise_time = fall_time + period_ns * CORE_RESET_CYCLES;
          fork
            access(1'b0, ADDRESS_SCALE, 32'h0, $realtime, hold ? rise_time : 0.0, read_data);
            core_reset_at(fall_time);
          join
          model_reset();
          trials++;

          when = $sformatf("with rst_n falling %0.2f ns after reg_req", delay);
          if (hold)
            when = {when, " (reg_req held through the reset)"};
          errors_before = errors;
          if (ack_rise_times.size() == 0)
            fail($sformatf("read %s: no acknowledge recorded", when));
          else if (ack_rise_times[0] < rise_time)
            begin
              early++;
              if (ack_values[0] !== value)
                fail($sformatf("read %s acknowledged before the reset with %h, expected %h",
                               when, ack_values[0], value));
              if (hold && ack_rise_times.size() == 2)
                begin
                  again++;
                  if (ack_values[1] !== value)
                    fail($sformatf("read %s acknowledged again after the reset with %h, expected %h",
                                   when, ack_values[1], value));
                end
              else if (hold)
                fail($sformatf("read %s: reg_ack rose %0d times, expected once before and once after the reset",
                               when, ack_rise_times.size()));
              else if (ack_rise_times.size() != 1)
                fail($sformatf("read %s: reg_ack rose %0d times", when, ack_rise_times.size()));
            end
          else
            begin
              late++;
              if (ack_values[0] !== SCALE_RESET)
                fail($sformatf("read %s performed after the reset with %h, expected %h",
                               when, ack_values[0], SCALE_RESET));
              if (ack_rise_times.size() != 1)
                fail($sformatf("read %s: reg_ack rose %0d times", when, ack_rise_times.size()));
            end
          expect_register(ADDRESS_SCALE, SCALE_RESET, "after rst_n");
          if (errors > errors_before)
            wrong++;
        end
    $display("read_sweep: %0d reads with rst_n 6.05 to 22.05 ns after reg_req, %0d acknowledged before the reset, %0d after it, %0d held through the reset and acknowledged again, %0d wrong",
             trials, early, late, again, wrong);
    if (early == 0 || late == 0)
      fail("the sweep did not cross the acknowledge");
  endtask

  // reg_rst_n alone, with a request raised in each reg_clk cycle around its release
  task automatic test_port_release();
    realtime phases [3] = '{1.25, 2.5, 3.75};
    realtime edge_zero;
    realtime rise_time;
    realtime raise_time;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] scale;
    string when;
    bit write;
    int requests;
    int skipped;
    int performed;
    int pending;
    int landed;
    int wrong;
    int errors_before;

    wrong = 0;
    requests = 0;
    skipped = 0;
    performed = 0;
    pending = 0;
    landed = 0;
    foreach (phases[p])
      for (int slot = 0; slot < 10; slot++)
        for (int w = 0; w < 2; w++)
          begin
            write = w[0];
            old_value = {16'h0, 4'h3, 12'(random32())};
            new_value = {16'h0, 4'h5, 12'(random32())};
            write_register(ADDRESS_SCALE, old_value);
            repeat (2) @(posedge reg_clk);

            // edge_zero is the last reg_clk edge before the pin rises
            @(posedge reg_clk);
            edge_zero = $realtime + REG_PERIOD_NS * 6;
            rise_time = edge_zero + phases[p];
            case (slot)
              0, 1, 2, 3, 4: raise_time = edge_zero + REG_PERIOD_NS * (slot - 4) + DRIVE_SKEW_NS;
              5: raise_time = rise_time + 0.5;
              6: raise_time = edge_zero + REG_PERIOD_NS - 0.3;
              default: raise_time = edge_zero + REG_PERIOD_NS * (slot - 6) + DRIVE_SKEW_NS;
            endcase
            fork
              port_reset_at(rise_time - REG_PERIOD_NS * PORT_RESET_CYCLES);
              access(write, ADDRESS_SCALE, new_value, raise_time, 0.0, read_data);
            join
            access(1'b0, ADDRESS_SCALE, 32'h0, -1.0, 0.0, scale);
            requests++;

            // slot 0 rises before the pin falls and slot 1 before the front end
            // sees it fall, so either can be an access pending at the fall
            when = $sformatf("%s raised %0.2f ns from the pin's rise", kind_name(write), raise_time - rise_time);
            errors_before = errors;
            if (ack_rise_times.size() != 1)
              fail($sformatf("%s: reg_ack rose %0d times", when, ack_rise_times.size()));
            if (raise_time < edge_zero)
              begin
                skipped++;
                if (read_data !== 32'h0)
                  fail($sformatf("%s acknowledged with reg_rdata %h, expected 0 with no access", when, read_data));
                if (slot <= 1)
                  begin
                    pending++;
                    if (scale === new_value)
                      landed++;
                    if (scale !== old_value && !(write && scale === new_value))
                      fail($sformatf("%s: OUTPUT_SCALE reads %h, expected %h or the write's %h",
                                     when, scale, old_value, new_value));
                  end
                else if (scale !== old_value)
                  fail($sformatf("%s: OUTPUT_SCALE reads %h, expected %h with no access", when, scale, old_value));
              end
            else
              begin
                performed++;
                if (read_data !== (write ? 32'h0 : old_value))
                  fail($sformatf("%s acknowledged with reg_rdata %h, expected %h", when, read_data,
                                 write ? 32'h0 : old_value));
                if (scale !== (write ? new_value : old_value))
                  fail($sformatf("%s: OUTPUT_SCALE reads %h, expected %h", when, scale,
                                 write ? new_value : old_value));
              end
            if (errors > errors_before)
              wrong++;
          end
    $display("port_release: %0d requests, %0d high at the last edge before reg_rst_n rose (%0d of them raised before the front end saw the fall, %0d writes landed), %0d raised later, %0d wrong",
             requests, skipped, pending, landed, performed, wrong);
  endtask

  // both resets at their minimum lengths, overlapping
  int both_trials = 0;
  int both_held = 0;
  int both_early = 0;
  int both_idle = 0;
  int both_together = 0;
  int both_wrong = 0;

  task automatic both_resets_trial(input bit traffic);
    int kind;
    bit together;
    bit write;
    int address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] expected;
    realtime core_fall;
    realtime core_rise;
    realtime port_fall;
    realtime raise_time;
    string when;
    int errors_before;

    if (traffic)
      begin
        register_traffic();
        if (random_range(0, 3) != 0)
          stream_traffic();
      end

    // 0 cuts an access with rst_n, 1 raises a write in rst_n, 2 has the port idle
    kind = random_range(0, 9);
    kind = kind < 4 ? 0 : (kind < 9 ? 1 : 2);
    together = kind != 1 && random_range(0, 4) == 0;
    write = kind == 1 || random_range(0, 1) == 0;
    if (write)
      address = random_range(ADDRESS_SCALE, ADDRESS_BASE);
    else
      address = random_range(0, 4) == 0 ? ADDRESS_ID : random_range(ADDRESS_SCALE, ADDRESS_BASE);
    data = random32();
    if (data[15:0] == 16'h0 || data[15:0] == 16'h0100)
      data[8] = ~data[8];

    @(posedge reg_clk);
    #(DRIVE_SKEW_NS);
    raise_time = $realtime;
    core_fall = kind == 0 ? random_time(raise_time, raise_time + 25.0) : random_time(raise_time + 1.0, raise_time + 6.0);
    core_rise = core_fall + period_ns * CORE_RESET_CYCLES;
    if (kind == 1)
      raise_time = random_time(core_fall + 16.0, core_rise - 0.5);
    port_fall = together ? core_fall : core_rise - random_time(0.5, 15.0);
    if (kind == 1 && random_range(0, 1) == 0)
      port_fall = core_rise - random_time(4.0, 6.0);
    expected = 32'h0;
    if (!write && address == ADDRESS_SCALE)
      expected = {16'h0, model_scale};
    if (!write && address == ADDRESS_BASE)
      expected = {16'h0, model_base};

    fork
      core_reset_at(core_fall);
      port_reset_at(port_fall);
      if (kind != 2)
        access(write, address, data, raise_time, 0.0, read_data);
      begin
        wait (rst_n === 1'b0);
        result_ready_percent = 100;
      end
    join
    wait_reset_over();
    model_reset();
    both_trials++;
    if (together)
      both_together++;

    if (kind == 0)
      when = $sformatf("%s of 0x%0h cut by rst_n %0.3f ns after reg_req", kind_name(write), address,
                       core_fall - raise_time);
    else if (kind == 1)
      when = $sformatf("%s of 0x%0h raised %0.3f ns into rst_n", kind_name(write), address,
                       raise_time - core_fall);
    else
      when = "port idle";
    if (together)
      when = {when, ", reg_rst_n falling with rst_n"};
    else
      when = {when, $sformatf(", reg_rst_n falling %0.3f ns before rst_n rises", core_rise - port_fall)};
    errors_before = errors;
    if (kind == 2)
      both_idle++;
    else if (ack_rise_times.size() != 1)
      fail($sformatf("%s: reg_ack rose %0d times", when, ack_rise_times.size()));
    else if (ack_rise_times[0] < core_rise)
      begin
        both_early++;
        if (!write && address == ADDRESS_ID && !model_matches(ADDRESS_ID, ack_values[0]))
          fail($sformatf("%s acknowledged before the resets with %h", when, ack_values[0]));
        else if (address != ADDRESS_ID && ack_values[0] !== expected)
          fail($sformatf("%s acknowledged before the resets with %h, expected %h", when, ack_values[0], expected));
      end
    else
      begin
        both_held++;
        if (ack_values[0] !== 32'h0)
          fail($sformatf("%s held across both resets, acknowledged with reg_rdata %h, expected 0 with no access",
                         when, ack_values[0]));
      end
    expect_reset_values($sformatf("after both resets (%s)", when));
    if (errors > errors_before)
      both_wrong++;
  endtask

  task automatic test_both_resets(input int trials);
    repeat (trials)
      both_resets_trial(1'b1);
    $display("both_resets: %0d reset pairs (%0d with both falling together), %0d requests held across them, %0d acknowledged before them, %0d with the port idle, %0d wrong; %0d results",
             both_trials, both_together, both_held, both_early, both_idle, both_wrong, results_seen);
    if (both_held == 0)
      fail("no request was held across both resets");
  endtask

  // from whatever state the flops start in, with no reset yet
  task automatic test_random_start();
    logic [31:0] read_data;
    realtime core_fall;
    realtime core_rise;
    realtime port_fall;
    realtime raise_time;
    logic [31:0] data;
    int address;

    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (random_range(10, 40)) @(posedge clk);
    #(period_ns * 0.3);
    core_fall = $realtime;
    core_rise = core_fall + period_ns * CORE_RESET_CYCLES;
    port_fall = core_rise - random_time(0.5, 15.0);
    raise_time = random_time(core_fall + 16.0, core_rise - 0.5);
    address = random_range(ADDRESS_SCALE, ADDRESS_BASE);
    data = {16'h0, 4'ha, 12'(random32())};
    fork
      core_reset_at(core_fall);
      port_reset_at(port_fall);
      begin
        repeat (ACK_QUIET_EDGES) @(posedge reg_clk);
        monitor_on = 1'b1;
      end
      access(1'b1, address, data, raise_time, 0.0, read_data);
    join
    wait_reset_over();
    model_reset();
    if (ack_rise_times.size() != 1 || ack_values[0] !== 32'h0)
      fail($sformatf("write of 0x%0h held across the first resets: reg_ack rose %0d times, reg_rdata %h",
                     address, ack_rise_times.size(), ack_values.size() > 0 ? ack_values[0] : 32'hx));
    expect_reset_values("after the first resets");
    test_both_resets(12);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      begin
        $display("BENCH FAIL with %0d errors", errors);
        $error("%0d errors", errors);
      end
    $finish;
  endtask

  initial begin
    int seed;
    realtime limit_ns;

    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 32'(seed) * 32'h9e3779b9;
    if (random_state == 32'h0)
      random_state = 32'h1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    limit_ns = 200000.0;
    fork
      begin
        #(limit_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    if (test_name != "random_start")
      initial_reset();
    case (test_name)
      "read_sweep": test_read_sweep();
      "port_release": test_port_release();
      "both_resets": test_both_resets(40);
      "random_start": test_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
