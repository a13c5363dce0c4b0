module esu_lane_stream (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  restart,
  input  logic [6:0]            word_count,
  input  logic                  closed,
  input  logic                  bypass_offer,
  input  logic [3:0]            bypass_valid,
  input  logic [3:0][10:0]      bypass_node,
  input  logic                  read_grant,
  input  logic [63:0]           read_data,
  input  logic                  issue_grant,
  output logic                  candidate_valid,
  output logic [10:0]           candidate_node,
  output logic                  read_request,
  output logic [5:0]            read_beat,
  output logic                  exhausted
);

  // two queued words, each with a pending mask over its four slots
  logic [6:0]       fetch;
  logic             in_flight;
  logic [3:0]       pending0;
  logic [3:0]       pending1;
  logic [3:0][10:0] node0;
  logic [3:0][10:0] node1;
  logic             occupied0;
  logic             occupied1;

  assign occupied0 = |pending0;
  assign occupied1 = |pending1;

  // replay word slots, valid in bit 11 and index in [10:0]
  logic [3:0]       read_valid;
  logic [3:0][10:0] read_node;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_valid[j] = read_data[16*j + 11];
      read_node[j] = read_data[16*j +: 11];
    end
  end

  // a word still in the lane input register is taken directly once the stream has caught up
  logic bypass;

  assign bypass = bypass_offer & ~occupied0 & ~in_flight & (fetch == word_count);

  // current word and its first pending slot
  logic [3:0]       current_pending;
  logic [3:0][10:0] current_node;
  logic [1:0]       first;
  logic [3:0]       remaining;

  assign current_pending = occupied0 ? pending0 : (bypass ? bypass_valid : 4'd0);
  assign current_node = occupied0 ? node0 : bypass_node;

  always_comb begin
    if (current_pending[0])
      first = 2'd0;
    else if (current_pending[1])
      first = 2'd1;
    else if (current_pending[2])
      first = 2'd2;
    else
      first = 2'd3;
  end

  assign candidate_valid = |current_pending;
  assign candidate_node = current_node[first];
  assign remaining = current_pending & ~((issue_grant ? 4'd1 : 4'd0) << first);

  // at most two words queued or in flight, so a granted read always finds room
  assign read_request = (fetch < word_count) & (2'(occupied0) + 2'(occupied1) + 2'(in_flight) < 2'd2);
  assign read_beat = fetch[5:0];
  assign exhausted = closed & (fetch == word_count) & ~occupied0 & ~in_flight;

  // the word in front keeps its remaining slots or pops, then one word may join
  logic             pop;
  logic             push;
  logic [3:0]       push_valid;
  logic [3:0][10:0] push_node;
  logic [3:0]       kept0;
  logic [3:0]       kept1;
  logic [3:0]       next_pending0;
  logic [3:0]       next_pending1;
  logic             load_node0;
  logic             load_node1;
  logic [3:0][10:0] next_node0;

  assign pop = occupied0 & (remaining == 4'd0);
  assign kept0 = pop ? pending1 : (occupied0 ? remaining : 4'd0);
  assign kept1 = pop ? 4'd0 : pending1;

  always_comb begin
    if (bypass) begin
      push_valid = remaining;
      push_node = bypass_node;
    end else begin
      push_valid = in_flight ? read_valid : 4'd0;
      push_node = read_node;
    end
  end

  assign push = |push_valid;

  always_comb begin
    next_pending0 = kept0;
    next_pending1 = kept1;
    next_node0 = node1;
    load_node0 = pop & occupied1;
    load_node1 = 1'b0;
    if (push && kept0 == 4'd0) begin
      next_pending0 = push_valid;
      next_node0 = push_node;
      load_node0 = 1'b1;
    end else if (push) begin
      next_pending1 = push_valid;
      load_node1 = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      fetch <= 7'd0;
      in_flight <= 1'b0;
      pending0 <= 4'd0;
      pending1 <= 4'd0;
    end else begin
      if (restart)
        fetch <= 7'd0;
      else if (read_grant || bypass)
        fetch <= fetch + 7'd1;
      in_flight <= read_grant;
      pending0 <= next_pending0;
      pending1 <= next_pending1;
    end
  end

  logic node0_clock;
  logic node1_clock;

  esu_clock_gate u_node0_gate (
    .clk         (clk),
    .enable      (load_node0),
    .test_enable (scan_en),
    .gated_clk   (node0_clock)
  );

  esu_clock_gate u_node1_gate (
    .clk         (clk),
    .enable      (load_node1),
    .test_enable (scan_en),
    .gated_clk   (node1_clock)
  );

  always_ff @(posedge node0_clock) begin
    node0 <= next_node0;
  end

  always_ff @(posedge node1_clock) begin
    node1 <= push_node;
  end

endmodule
