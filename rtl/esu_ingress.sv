module esu_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        edge_valid,
  input  logic [95:0] edge_data,
  output logic        edge_ready,

  input  logic [15:0] output_scale,
  input  logic [15:0] window_base,
  input  logic        result_taken,

  output logic [3:0]  dsp_valid,
  output logic        dsp_header,
  output logic        dsp_last,
  output logic [3:0]  dsp_seq,
  output logic [95:0] dsp_data,
  input  logic [3:0]  dsp_credit,

  output logic        error_degree,
  output logic        error_window,
  output logic        error_frame,
  output logic        idle
);

  function automatic logic [1:0] lowest_lane(input logic [3:0] lanes);
    if (lanes[0])
      return 2'd0;
    if (lanes[1])
      return 2'd1;
    if (lanes[2])
      return 2'd2;
    return 2'd3;
  endfunction

  // ingress register
  logic        beat_valid;
  logic        beat_header;
  logic [8:0]  beat_degree;
  logic [15:0] beat_scale;
  logic [79:0] beat_payload;

  // open destination
  logic [8:0]  sources_left;
  logic [5:0]  beat_index;
  logic        lane_open;
  logic [1:0]  open_lane;

  logic [7:0]  credit;
  logic [4:0]  outstanding;
  logic [3:0]  sequence_number;

  logic [15:0] base_stage;
  logic [15:0] base_translate;

  logic accept;
  logic accept_header;

  assign accept = edge_valid & edge_ready;
  assign accept_header = accept & edge_data[95];

  // beat decision
  logic [3:0] lane_free;
  logic [3:0] lane_two_free;
  logic [1:0] chosen_lane;
  logic       stream_open;
  logic       end_due;
  logic       early_header;
  logic       close_early;
  logic       header_wait;
  logic       send_end;
  logic       send_header;
  logic       source_due;
  logic       send_source;
  logic       stray_source;
  logic       last_source;
  logic       hold;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_free[k] = credit[2*k +: 2] != 2'd0;
      lane_two_free[k] = credit[2*k +: 2] == 2'd2;
    end
  end

  assign chosen_lane = (|lane_two_free) ? lowest_lane(lane_two_free) : lowest_lane(lane_free);

  assign stream_open = sources_left != 9'd0;
  assign end_due = lane_open & ~stream_open;
  assign early_header = beat_valid & beat_header & stream_open;
  assign close_early = early_header & lane_open;
  assign header_wait = ~(|lane_free) | (outstanding > 5'd16);
  assign send_end = end_due | close_early;
  assign send_header = beat_valid & beat_header & ~send_end & ~header_wait;
  assign source_due = beat_valid & ~beat_header & stream_open;
  assign send_source = source_due & lane_open;
  assign stray_source = beat_valid & ~beat_header & ~stream_open & ~end_due;
  assign last_source = (sources_left <= 9'd4) | (beat_index == 6'd63);
  assign hold = beat_valid & (end_due | close_early | (beat_header & header_wait));

  // source translation
  logic [47:0] slots;
  logic [3:0]  slot_in_degree;
  logic [3:0]  slot_outside;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] local_index;

      local_index = beat_payload[16*j +: 16] - base_translate;
      slot_in_degree[j] = sources_left > 9'(j);
      slot_outside[j] = local_index[15:11] != 5'd0;
      slots[12*j +: 12] = {slot_in_degree[j] & ~slot_outside[j], local_index[10:0]};
    end
  end

  // dispatch bus
  always_comb begin
    for (int k = 0; k < 4; k++)
      dsp_valid[k] = (send_header & (chosen_lane == 2'(k))) | ((send_end | send_source) & (open_lane == 2'(k)));
  end

  assign dsp_header = send_header;
  assign dsp_last = send_end | (send_source & last_source);
  assign dsp_seq = sequence_number;
  assign dsp_data = (beat_header & ~send_end) ? {beat_scale, beat_payload} : {48'd0, send_end ? 48'd0 : slots};

  // next state
  logic [8:0]  sources_left_next;
  logic [5:0]  beat_index_next;
  logic        lane_open_next;
  logic [7:0]  credit_next;
  logic [4:0]  outstanding_kept;
  logic [4:0]  outstanding_added;
  logic [4:0]  outstanding_next;

  assign outstanding_kept = outstanding - 5'(result_taken);
  assign outstanding_added = outstanding_kept + 5'd1;

  always_comb begin
    if (send_header)
      sources_left_next = beat_degree;
    else if (early_header)
      sources_left_next = 9'd0;
    else if (source_due)
      sources_left_next = (sources_left > 9'd4) ? sources_left - 9'd4 : 9'd0;
    else
      sources_left_next = sources_left;

    if (send_header)
      beat_index_next = 6'd0;
    else if (source_due)
      beat_index_next = beat_index + 6'd1;
    else
      beat_index_next = beat_index;

    if (send_end)
      lane_open_next = 1'b0;
    else if (send_header)
      lane_open_next = 1'b1;
    else if (send_source & last_source)
      lane_open_next = 1'b0;
    else
      lane_open_next = lane_open;

    for (int k = 0; k < 4; k++)
      credit_next[2*k +: 2] = credit[2*k +: 2] - 2'(send_header & (chosen_lane == 2'(k))) + 2'(dsp_credit[k]);

    outstanding_next = accept_header ? outstanding_added : outstanding_kept;
  end

  // ready for the following edge
  typedef struct packed {
    logic lane_open;
    logic stream_open;
    logic more_beats;
    logic any_free;
    logic two_free;
  } settled_t;

  settled_t   settled;
  logic [3:0] credit_total_next;
  logic       ready_none;
  logic       ready_source;
  logic       ready_header;
  logic       ready_empty_header;
  logic       edge_ready_next;

  assign credit_total_next = 4'(credit_next[1:0]) + 4'(credit_next[3:2]) + 4'(credit_next[5:4]) + 4'(credit_next[7:6]);

  assign settled.lane_open = lane_open_next;
  assign settled.stream_open = sources_left_next != 9'd0;
  assign settled.more_beats = sources_left_next > 9'd4;
  assign settled.any_free = credit_total_next != 4'd0;
  assign settled.two_free = credit_total_next >= 4'd2;

  // whether the register may take a beat at the next edge, given what it holds after this one
  function automatic logic ready_after(input settled_t state, input logic valid, input logic header, input logic degree_zero, input logic [4:0] count);
    logic next_hold;
    logic expect_source;
    logic header_room;

    next_hold = valid & ((state.lane_open & ~state.stream_open)
                         | (header & state.stream_open & state.lane_open)
                         | (header & (~state.any_free | (count > 5'd16))));

    if (!valid)
      expect_source = state.stream_open;
    else if (header)
      expect_source = ~degree_zero;
    else
      expect_source = state.stream_open & state.more_beats;

    header_room = (valid & header) ? state.two_free : state.any_free;

    // sources never wait on the destination count, because the open destination is the youngest and the older ones drain
    return ~next_hold & (expect_source | (header_room & (count < 5'd16)));
  endfunction

  // every case is formed from registers, so the port only picks one
  assign ready_none = ready_after(settled, hold, beat_header, beat_degree == 9'd0, outstanding_kept);
  assign ready_source = ready_after(settled, 1'b1, 1'b0, 1'b0, outstanding_kept);
  assign ready_header = ready_after(settled, 1'b1, 1'b1, 1'b0, outstanding_added);
  assign ready_empty_header = ready_after(settled, 1'b1, 1'b1, 1'b1, outstanding_added);

  always_comb begin
    if (!accept)
      edge_ready_next = ready_none;
    else if (!edge_data[95])
      edge_ready_next = ready_source;
    else if (edge_data[94:86] == 9'd0)
      edge_ready_next = ready_empty_header;
    else
      edge_ready_next = ready_header;
  end

  // ingress register clock
  logic beat_clk;

  esu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_header <= edge_data[95];
    beat_degree <= edge_data[94:86];
    beat_scale <= output_scale;
    beat_payload <= edge_data[79:0];
  end

  // destination counters
  logic counter_clk;

  esu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (beat_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      sources_left <= 9'd0;
      beat_index <= 6'd0;
    end else begin
      sources_left <= sources_left_next;
      beat_index <= beat_index_next;
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_ready <= 1'b0;
      beat_valid <= 1'b0;
      lane_open <= 1'b0;
      open_lane <= 2'd0;
      credit <= {4{2'd2}};
      outstanding <= 5'd0;
      sequence_number <= 4'd0;
      error_degree <= 1'b0;
      error_window <= 1'b0;
      error_frame <= 1'b0;
    end else begin
      edge_ready <= edge_ready_next;
      beat_valid <= accept | hold;
      lane_open <= lane_open_next;
      if (send_header)
        open_lane <= chosen_lane;
      credit <= credit_next;
      outstanding <= outstanding_next;
      sequence_number <= sequence_number + 4'(send_header);
      error_degree <= send_header & (beat_degree > 9'd256);
      error_window <= send_source & |(slot_in_degree & slot_outside);
      error_frame <= early_header | stray_source;
    end
  end

  // two copies of the base, so that source beats take a new base from the second cycle after the write, in step with the load pointer
  always_ff @(posedge clk) begin
    base_stage <= window_base;
    base_translate <= base_stage;
  end

  assign idle = (outstanding == 5'd0) & ~beat_valid;

endmodule
