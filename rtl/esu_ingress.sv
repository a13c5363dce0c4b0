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
  logic [4:0]  outstanding_next;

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

    outstanding_next = outstanding + 5'(accept_header) - 5'(result_taken);
  end

  // ready for the following edge
  logic       next_beat_valid;
  logic       next_beat_header;
  logic       next_degree_zero;
  logic       next_stream_open;
  logic       next_more_beats;
  logic       next_any_free;
  logic       next_two_free;
  logic       next_header_wait;
  logic       next_hold;
  logic       next_expect_source;
  logic       next_header_room;
  logic [3:0] next_credit_total;
  logic       edge_ready_next;

  always_comb begin
    next_beat_valid = accept | hold;
    next_beat_header = accept ? edge_data[95] : beat_header;
    next_degree_zero = accept ? (edge_data[94:86] == 9'd0) : (beat_degree == 9'd0);
    next_stream_open = sources_left_next != 9'd0;
    next_more_beats = sources_left_next > 9'd4;

    next_credit_total = 4'(credit_next[1:0]) + 4'(credit_next[3:2]) + 4'(credit_next[5:4]) + 4'(credit_next[7:6]);
    next_any_free = next_credit_total != 4'd0;
    next_two_free = next_credit_total >= 4'd2;
    next_header_wait = ~next_any_free | (outstanding_next > 5'd16);

    next_hold = next_beat_valid & ((lane_open_next & ~next_stream_open)
                                   | (next_beat_header & next_stream_open & lane_open_next)
                                   | (next_beat_header & next_header_wait));

    if (!next_beat_valid)
      next_expect_source = next_stream_open;
    else if (next_beat_header)
      next_expect_source = ~next_degree_zero;
    else
      next_expect_source = next_stream_open & next_more_beats;

    next_header_room = (next_beat_valid & next_beat_header) ? next_two_free : next_any_free;

    // sources never wait on the destination count, because the open destination is the youngest and the older ones drain
    edge_ready_next = ~next_hold & (next_expect_source | (next_header_room & (outstanding_next < 5'd16)));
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
      beat_valid <= next_beat_valid;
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
