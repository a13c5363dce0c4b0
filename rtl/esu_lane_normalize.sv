module esu_lane_normalize (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  output logic                  ready,
  input  logic                  take,
  input  logic [15:0][23:0]     accumulator,
  input  logic [3:0][15:0]      weight_sum,
  input  logic [15:0]           scale,
  input  logic [17:0]           scale_triple,
  input  logic [15:0]           destination_id,
  input  logic [3:0]            sequence_number,
  output logic                  out_valid,
  output logic [3:0]            out_seq,
  output logic [143:0]          out_data
);

  localparam logic [3:0] LAST_STEP = 4'd13;

  // step counter
  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (take) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      busy <= (step != LAST_STEP);
      step <= step + 4'd1;
    end
  end

  assign ready = ~busy | (step == LAST_STEP);

  // held destination, whose sums shift one head a cycle towards the multipliers
  logic [15:0][23:0] held_accumulator;
  logic [3:0][15:0]  held_weight_sum;
  logic [15:0]       held_scale;
  logic [17:0]       held_scale_triple;
  logic [15:0]       held_id;
  logic [3:0]        held_sequence;
  logic              held_clock;
  logic              shift_clock;

  esu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  esu_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (take | (busy & (step < 4'd3))),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge held_clock) begin
    held_weight_sum <= weight_sum;
    held_scale <= scale;
    held_scale_triple <= scale_triple;
    held_id <= destination_id;
    held_sequence <= sequence_number;
  end

  always_ff @(posedge shift_clock) begin
    if (take)
      held_accumulator <= accumulator;
    else
      held_accumulator <= {96'd0, held_accumulator[15:4]};
  end

  // acc * S is kept as a carry-save pair. acc is taken in radix-4 digits, 0 to 3 for
  // bits [21:0] and -2 to 1 for bits [23:22], so that twelve rows pass through five
  // levels of 3:2 compressors. a negative top row is ~S shifted, and the missing one
  // goes into a free bit of the lowest row
  logic [3:0][39:0] scaled_sum_next;
  logic [3:0][39:0] scaled_carry_next;
  logic [3:0][39:0] scaled_sum;
  logic [3:0][39:0] scaled_carry;
  logic [3:0]       scaled_negative;
  logic [3:0][39:0] multiple;
  logic [39:0]      inverted_scale;

  assign multiple[0] = 40'd0;
  assign multiple[1] = {24'd0, held_scale};
  assign multiple[2] = {23'd0, held_scale, 1'b0};
  assign multiple[3] = {22'd0, held_scale_triple};
  assign inverted_scale = ~{24'd0, held_scale};

  function automatic logic [1:0][39:0] add3(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    add3[0] = a ^ b ^ c;
    add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [11:0][39:0] rows;
      logic [7:0][39:0]  level1;
      logic [5:0][39:0]  level2;
      logic [3:0][39:0]  level3;
      logic [2:0][39:0]  level4;
      logic [1:0][39:0]  level5;

      for (int j = 0; j < 11; j++)
        rows[j] = multiple[held_accumulator[f][2*j +: 2]] << (2 * j);
      case (held_accumulator[f][23:22])
        2'b00: rows[11] = 40'd0;
        2'b01: rows[11] = multiple[1] << 22;
        2'b10: rows[11] = inverted_scale << 23;
        default: rows[11] = inverted_scale << 22;
      endcase
      rows[0][22] = (held_accumulator[f][23:22] == 2'b11);
      rows[0][23] = (held_accumulator[f][23:22] == 2'b10);

      for (int i = 0; i < 4; i++)
        level1[2*i +: 2] = add3(rows[3*i], rows[3*i + 1], rows[3*i + 2]);
      level2[1:0] = add3(level1[0], level1[1], level1[2]);
      level2[3:2] = add3(level1[3], level1[4], level1[5]);
      level2[5:4] = level1[7:6];
      level3[1:0] = add3(level2[0], level2[1], level2[2]);
      level3[3:2] = add3(level2[3], level2[4], level2[5]);
      level4[1:0] = add3(level3[0], level3[1], level3[2]);
      level4[2] = level3[3];
      level5 = add3(level4[0], level4[1], level4[2]);

      scaled_sum_next[f] = level5[0];
      scaled_carry_next[f] = level5[1];
    end
  end

  always_ff @(posedge clk) begin
    scaled_sum <= scaled_sum_next;
    scaled_carry <= scaled_carry_next;
    for (int f = 0; f < 4; f++)
      scaled_negative[f] <= held_accumulator[f][23];
  end

  // numerator |acc| * S + 128 * wsum, split into the part that the divider walks and
  // the bits above it. a negative product is negated as ~sum + ~carry + 2
  logic [1:0]       load_head;
  logic [3:0][31:0] load_remainder;
  logic [3:0][7:0]  load_high;

  assign load_head = 2'(step - 4'd1);

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [39:0]      invert;
      logic [39:0]      offset;
      logic [1:0][39:0] merged;
      logic [39:0]      numerator;
      invert = {40{scaled_negative[f]}};
      offset = {17'd0, held_weight_sum[load_head], 5'd0, scaled_negative[f], 1'b0};
      merged = add3(scaled_sum[f] ^ invert, scaled_carry[f] ^ invert, offset);
      numerator = merged[0] + merged[1];
      load_remainder[f] = numerator[31:0];
      load_high[f] = numerator[39:32];
    end
  end

  // one restoring quotient bit a cycle, head g loading at step g + 1 and ending at
  // step g + 9. the first step also tests for a quotient of 256 or more, which saturates
  logic [3:0][3:0][31:0] remainder;
  logic [3:0][3:0]       saturated;
  logic [3:0][3:0]       negative;
  logic [3:0]            zero_sum;
  logic [3:0]            divide_clock;

  for (genvar g = 0; g < 4; g++) begin : g_divide
    logic load;
    logic first;

    assign load = (step == 4'(g + 1));
    assign first = (step == 4'(g + 2));

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (busy & (step >= 4'(g + 1)) & (step <= 4'(g + 9))),
      .test_enable (scan_en),
      .gated_clk   (divide_clock[g])
    );

    logic [3:0][31:0] group_remainder;
    logic [3:0][7:0]  group_high;
    logic [3:0]       group_saturated;
    logic [3:0]       group_negative;
    logic             group_zero_sum;

    always_ff @(posedge divide_clock[g]) begin
      if (load) begin
        group_remainder <= load_remainder;
        group_high <= load_high;
        group_negative <= scaled_negative;
        group_zero_sum <= (held_weight_sum[load_head] == 16'd0);
      end else begin
        for (int f = 0; f < 4; f++) begin
          logic [17:0] trial;
          if (first)
            group_saturated[f] <= (group_high[f] != 8'd0) | (group_remainder[f][31:16] >= held_weight_sum[g]);
          trial = {1'b0, group_remainder[f][31:15]} - {2'd0, held_weight_sum[g]};
          if (trial[17])
            group_remainder[f] <= {group_remainder[f][30:0], 1'b0};
          else
            group_remainder[f] <= {trial[15:0], group_remainder[f][14:0], 1'b1};
        end
      end
    end

    assign remainder[g] = group_remainder;
    assign saturated[g] = group_saturated;
    assign negative[g] = group_negative;
    assign zero_sum[g] = group_zero_sum;
  end

  // saturation and sign, the rounding being in the numerator already
  logic [127:0] outputs;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int f = 0; f < 4; f++) begin
        logic [7:0] quotient;
        quotient = remainder[g][f][7:0];
        if (zero_sum[g])
          outputs[32*g + 8*f +: 8] = 8'h00;
        else if (!negative[g][f])
          outputs[32*g + 8*f +: 8] = (saturated[g][f] | quotient[7]) ? 8'h7f : quotient;
        else if (saturated[g][f] | (quotient > 8'd128))
          outputs[32*g + 8*f +: 8] = 8'h80;
        else
          outputs[32*g + 8*f +: 8] = 8'(-quotient);
      end
    end
  end

  // lane result register
  logic finish;
  logic result_clock;

  assign finish = busy & (step == LAST_STEP);

  esu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= finish;
  end

  always_ff @(posedge result_clock) begin
    out_seq <= held_sequence;
    out_data <= {held_id, outputs};
  end

endmodule
