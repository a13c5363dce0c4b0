module esu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         dsp_valid,
  input  logic         dsp_header,
  input  logic         dsp_last,
  input  logic [3:0]   dsp_seq,
  input  logic [95:0]  dsp_data,
  output logic         dsp_credit,
  output logic         gather_req_valid,
  output logic         gather_req_retry,
  output logic         gather_req_pass2,
  output logic [10:0]  gather_req_node,
  input  logic         gather_rsp_grant,
  input  logic [191:0] gather_rsp_data,
  output logic         out_valid,
  output logic [3:0]   out_seq,
  output logic [143:0] out_data
);

  typedef enum logic [1:0] {
    IDLE,
    PASS_ONE,
    PASS_TWO,
    SUMS_WAIT
  } phase_t;

  // chains are stitched in layout
  assign scan_out = 6'd0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // lane input register
  logic        input_valid;
  logic        input_header;
  logic        input_last;
  logic [3:0]  input_seq;
  logic [95:0] input_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= dsp_valid;
  end

  always_ff @(posedge clk) begin
    input_header <= dsp_header;
    input_last <= dsp_last;
    input_seq <= dsp_seq;
    input_data <= dsp_data;
  end

  logic header_now;
  logic source_now;

  assign header_now = input_valid & input_header;
  assign source_now = input_valid & ~input_header;

  // slot state
  phase_t          phase [2];
  logic [1:0]      idle;
  logic [1:0]      closed;
  logic [1:0][6:0] word_count;
  logic [1:0][8:0] total;
  logic [1:0][8:0] taken_one;
  logic [1:0][8:0] taken_two;
  logic [1:0][1:0] max_delay;
  logic [1:0]      max_final;
  logic            older;
  logic            open_slot;

  assign idle[0] = (phase[0] == IDLE);
  assign idle[1] = (phase[1] == IDLE);

  // header into the first free slot
  logic       alloc_slot;
  logic [1:0] clear;

  assign alloc_slot = ~idle[0];
  assign clear[0] = header_now & idle[0];
  assign clear[1] = header_now & ~idle[0] & idle[1];

  // destination terms to fixed point
  logic [3:0]       header_negative;
  logic [3:0][18:0] header_magnitude;
  logic [3:0][19:0] header_fixed;

  for (genvar h = 0; h < 4; h++) begin : g_header
    esu_bf16_to_fixed u_convert (
      .term      (input_data[16*h +: 16]),
      .negative  (header_negative[h]),
      .magnitude (header_magnitude[h])
    );

    assign header_fixed[h] = header_negative[h] ? -{1'b0, header_magnitude[h]} : {1'b0, header_magnitude[h]};
  end

  // destination descriptor
  logic [1:0][15:0]      destination_id;
  logic [1:0][3:0]       destination_seq;
  logic [1:0][15:0]      destination_scale;
  logic [1:0][17:0]      destination_scale_triple;
  logic [1:0][3:0][19:0] destination_fixed;
  logic [1:0]            descriptor_clock;

  for (genvar s = 0; s < 2; s++) begin : g_descriptor
    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[s]),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clock[s])
    );

    logic [15:0]      id;
    logic [3:0]       sequence_number;
    logic [15:0]      scale;
    logic [17:0]      scale_triple;
    logic [3:0][19:0] fixed;

    always_ff @(posedge descriptor_clock[s]) begin
      id <= input_data[79:64];
      sequence_number <= input_seq;
      scale <= input_data[95:80];
      scale_triple <= {2'd0, input_data[95:80]} + {1'b0, input_data[95:80], 1'b0};
      fixed <= header_fixed;
    end

    assign destination_id[s] = id;
    assign destination_seq[s] = sequence_number;
    assign destination_scale[s] = scale;
    assign destination_scale_triple[s] = scale_triple;
    assign destination_fixed[s] = fixed;
  end

  // source transfer into the replay sram
  // beats past 64 hold no valid slot, so they are not written
  logic             write_now;
  logic [3:0]       word_valid;
  logic [3:0][10:0] word_node;
  logic [63:0]      word_data;
  logic [8:0]       word_valid_count;

  assign write_now = source_now & ~word_count[open_slot][6];

  always_comb begin
    word_valid_count = 9'd0;
    for (int j = 0; j < 4; j++) begin
      word_valid[j] = input_data[12*j + 11];
      word_node[j] = input_data[12*j +: 11];
      word_data[16*j +: 16] = {4'd0, input_data[12*j +: 12]};
      word_valid_count = word_valid_count + 9'(word_valid[j]);
    end
  end

  // replay reads, pass two first, then the older slot
  logic [1:0]      read_request;
  logic [1:0]      read_grant;
  logic [1:0][5:0] read_beat;
  logic [1:0]      pass_two;
  logic            read_older;
  logic            read_slot;
  logic [63:0]     replay_data;

  assign pass_two[0] = (phase[0] == PASS_TWO);
  assign pass_two[1] = (phase[1] == PASS_TWO);
  assign read_older = read_request[older] & (pass_two[older] | ~(read_request[~older] & pass_two[~older]));
  assign read_slot = read_older ? older : ~older;
  assign read_grant[0] = read_request[0] & (read_slot == 1'b0);
  assign read_grant[1] = read_request[1] & (read_slot == 1'b1);

  esu_sram_replay u_replay (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_now),
    .write_address ({open_slot, word_count[open_slot][5:0]}),
    .write_data    (word_data),
    .read_enable   (|read_grant),
    .read_address  ({read_slot, read_beat[read_slot]}),
    .read_data     (replay_data)
  );

  // edge streams, one for each slot
  logic [1:0]       restart;
  logic [1:0]       issue_grant;
  logic [1:0]       candidate_valid;
  logic [1:0][10:0] candidate_node;
  logic [1:0]       exhausted;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    esu_lane_stream u_stream (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .clear           (clear[s]),
      .restart         (restart[s]),
      .word_count      (word_count[s]),
      .closed          (closed[s]),
      .bypass_offer    (write_now & (open_slot == 1'(s)) & (phase[s] == PASS_ONE)),
      .bypass_valid    (word_valid),
      .bypass_node     (word_node),
      .read_grant      (read_grant[s]),
      .read_data       (replay_data),
      .issue_grant     (issue_grant[s]),
      .candidate_valid (candidate_valid[s]),
      .candidate_node  (candidate_node[s]),
      .read_request    (read_request[s]),
      .read_beat       (read_beat[s]),
      .exhausted       (exhausted[s])
    );
  end

  // issue, in-flight gathers and the response register
  logic [1:0]   eligible;
  logic [1:0]   eligible_pass2;
  logic         response_valid;
  logic         response_pass2;
  logic         response_slot;
  logic [191:0] response_data;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      eligible_pass2[s] = candidate_valid[s] & pass_two[s] & max_final[s];
      eligible[s] = eligible_pass2[s] | (candidate_valid[s] & (phase[s] == PASS_ONE));
    end
  end

  esu_lane_issue u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .eligible         (eligible),
    .eligible_pass2   (eligible_pass2),
    .candidate_node   (candidate_node),
    .older            (older),
    .grant            (issue_grant),
    .gather_req_valid (gather_req_valid),
    .gather_req_retry (gather_req_retry),
    .gather_req_pass2 (gather_req_pass2),
    .gather_req_node  (gather_req_node),
    .gather_rsp_grant (gather_rsp_grant),
    .gather_rsp_data  (gather_rsp_data),
    .response_valid   (response_valid),
    .response_pass2   (response_pass2),
    .response_slot    (response_slot),
    .response_data    (response_data)
  );

  // the response that completes pass two carries a flag down to the accumulators
  logic response_last;

  assign response_last = response_valid & response_pass2 & (taken_two[response_slot] + 9'd1 == total[response_slot]);

  // score, maximum and weight
  logic            weight_valid;
  logic            weight_slot;
  logic            weight_last;
  logic [3:0][7:0] weight;

  esu_lane_score u_score (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .destination_fixed (destination_fixed),
    .response_valid    (response_valid),
    .response_pass2    (response_pass2),
    .response_slot     (response_slot),
    .response_last     (response_last),
    .source_terms      (response_data[191:128]),
    .weight_valid      (weight_valid),
    .weight_slot       (weight_slot),
    .weight_last       (weight_last),
    .weight            (weight)
  );

  // products and sums
  logic [1:0][15:0][23:0] accumulator;
  logic [1:0][3:0][15:0]  weight_sum;
  logic                   final_valid;
  logic                   final_slot;
  logic [15:0][23:0]      final_accumulator;
  logic [3:0][15:0]       final_weight_sum;

  esu_lane_mac u_mac (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .feature_valid     (response_valid & response_pass2),
    .features          (response_data[127:0]),
    .weight_valid      (weight_valid),
    .weight_slot       (weight_slot),
    .weight_last       (weight_last),
    .weight            (weight),
    .accumulator       (accumulator),
    .weight_sum        (weight_sum),
    .final_valid       (final_valid),
    .final_slot        (final_slot),
    .final_accumulator (final_accumulator),
    .final_weight_sum  (final_weight_sum)
  );

  // sums into the normalizer, a waiting slot before the sums completed now
  logic       normalize_ready;
  logic [1:0] sums_waiting;
  logic       take_waiting;
  logic       take_final;
  logic       take;
  logic       take_slot;
  logic [1:0] freed;

  assign sums_waiting[0] = (phase[0] == SUMS_WAIT);
  assign sums_waiting[1] = (phase[1] == SUMS_WAIT);
  assign take_waiting = normalize_ready & (|sums_waiting);
  assign take_final = normalize_ready & final_valid & ~(|sums_waiting);
  assign take = take_waiting | take_final;
  assign take_slot = take_waiting ? (sums_waiting[older] ? older : ~older) : final_slot;
  assign freed[0] = take & (take_slot == 1'b0);
  assign freed[1] = take & (take_slot == 1'b1);

  esu_lane_normalize u_normalize (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .ready           (normalize_ready),
    .take            (take),
    .accumulator     (take_final ? final_accumulator : accumulator[take_slot]),
    .weight_sum      (take_final ? final_weight_sum : weight_sum[take_slot]),
    .scale           (destination_scale[take_slot]),
    .scale_triple    (destination_scale_triple[take_slot]),
    .destination_id  (destination_id[take_slot]),
    .sequence_number (destination_seq[take_slot]),
    .out_valid       (out_valid),
    .out_seq         (out_seq),
    .out_data        (out_data)
  );

  // slot progress
  always_comb begin
    for (int s = 0; s < 2; s++)
      restart[s] = (phase[s] == PASS_ONE) & exhausted[s] & (total[s] != 9'd0);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset_n) begin
        phase[s] <= IDLE;
      end else begin
        case (phase[s])
          IDLE:
            if (clear[s])
              phase[s] <= PASS_ONE;
          PASS_ONE:
            if (exhausted[s])
              phase[s] <= (total[s] == 9'd0) ? SUMS_WAIT : PASS_TWO;
          PASS_TWO:
            if (final_valid && final_slot == 1'(s))
              phase[s] <= freed[s] ? IDLE : SUMS_WAIT;
          SUMS_WAIT:
            if (freed[s])
              phase[s] <= IDLE;
        endcase
      end
    end
  end

  // counters of words, valid edges and responses taken in each pass
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset_n || clear[s]) begin
        closed[s] <= 1'b0;
        word_count[s] <= 7'd0;
        total[s] <= 9'd0;
        taken_one[s] <= 9'd0;
        taken_two[s] <= 9'd0;
        max_delay[s] <= 2'd0;
      end else begin
        closed[s] <= closed[s] | (source_now & input_last & (open_slot == 1'(s)));
        word_count[s] <= word_count[s] + 7'(write_now & (open_slot == 1'(s)));
        total[s] <= total[s] + ((write_now && open_slot == 1'(s)) ? word_valid_count : 9'd0);
        taken_one[s] <= taken_one[s] + {8'd0, response_valid & ~response_pass2 & (response_slot == 1'(s))};
        taken_two[s] <= taken_two[s] + {8'd0, response_valid & response_pass2 & (response_slot == 1'(s))};
        // the maximum is final two cycles after the last pass-one response is counted
        max_delay[s] <= {max_delay[s][0], ~idle[s] & closed[s] & (taken_one[s] == total[s])};
      end
    end
  end

  assign max_final[0] = max_delay[0][1];
  assign max_final[1] = max_delay[1][1];

  // slot order and the slot that receives source transfers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older <= 1'b0;
      open_slot <= 1'b0;
    end else if (header_now && (idle != 2'b00)) begin
      older <= (~idle[~alloc_slot] & ~freed[~alloc_slot]) ? ~alloc_slot : alloc_slot;
      open_slot <= alloc_slot;
    end else if (freed[older]) begin
      older <= ~older;
    end
  end

  // credit, one pulse for each slot freed
  always_ff @(posedge clk) begin
    if (!reset_n)
      dsp_credit <= 1'b0;
    else
      dsp_credit <= |freed;
  end

  // The checks below start once a reset has acted on the lane. From a random start state the top's
  // reset pipeline can hold reset_n high for some cycles before the core reset reaches the lane. Scan
  // shift leaves the top's ingress in any state until the next reset, so shift stops them again.
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (scan_en)
      checks_armed <= 1'b0;
    else if (!reset_n)
      checks_armed <= 1'b1;
  end

  // the ingress sends a header only against a credit
  header_has_slot: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) header_now |-> (idle != 2'b00));

  // a replay read is never sampled with a write to its word
  replay_read_after_write: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed)
    !(write_now && (|read_grant) && ({open_slot, word_count[open_slot][5:0]} == {read_slot, read_beat[read_slot]})));

endmodule
