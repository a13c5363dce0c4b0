module esu_lane_score (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [1:0]            clear,
  input  logic [1:0][3:0][19:0] destination_fixed,
  input  logic                  response_valid,
  input  logic                  response_pass2,
  input  logic                  response_slot,
  input  logic                  response_last,
  input  logic [63:0]           source_terms,
  output logic                  weight_valid,
  output logic                  weight_slot,
  output logic                  weight_last,
  output logic [3:0][7:0]       weight
);

  // below every score, so the first pass-one score always replaces it
  localparam logic [20:0] NO_MAXIMUM = 21'h100000;

  // source terms to fixed point
  logic [3:0]       source_negative;
  logic [3:0][18:0] source_magnitude;

  for (genvar h = 0; h < 4; h++) begin : g_convert
    esu_bf16_to_fixed u_convert (
      .term      (source_terms[16*h +: 16]),
      .negative  (source_negative[h]),
      .magnitude (source_magnitude[h])
    );
  end

  // term sum
  logic [3:0][20:0] sum_next;
  logic             sum_valid;
  logic             sum_pass2;
  logic             sum_slot;
  logic             sum_last;
  logic [3:0][20:0] sum;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      sum_next[h] = {destination_fixed[response_slot][h][19], destination_fixed[response_slot][h]}
                    + ({2'b00, source_magnitude[h]} ^ {21{source_negative[h]}})
                    + 21'(source_negative[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= response_valid;
  end

  always_ff @(posedge clk) begin
    sum_pass2 <= response_pass2;
    sum_slot <= response_slot;
    sum_last <= response_last;
    sum <= sum_next;
  end

  // leaky relu
  logic [1:0][3:0][20:0] maximum;
  logic [3:0][20:0]      score_next;
  logic                  score_valid;
  logic                  score_pass2;
  logic                  score_slot;
  logic                  score_last;
  logic [3:0][20:0]      score;
  logic [3:0][20:0]      score_maximum;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic signed [26:0] scaled;
      scaled = 27'($signed(sum[h])) * 27'sd51;
      score_next[h] = sum[h][20] ? 21'(scaled >>> 8) : sum[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      score_valid <= 1'b0;
    else
      score_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    score_pass2 <= sum_pass2;
    score_slot <= sum_slot;
    score_last <= sum_last;
    score <= score_next;
    // pass two reads the maximum a stage early, long after it is final
    score_maximum <= maximum[sum_slot];
  end

  // running maximum per slot
  logic [1:0]            maximum_clock;

  for (genvar s = 0; s < 2; s++) begin : g_maximum
    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[s] | (score_valid & ~score_pass2 & (score_slot == 1'(s)))),
      .test_enable (scan_en),
      .gated_clk   (maximum_clock[s])
    );

    logic [3:0][20:0] slot_maximum;

    always_ff @(posedge maximum_clock[s]) begin
      for (int h = 0; h < 4; h++) begin
        if (clear[s])
          slot_maximum[h] <= NO_MAXIMUM;
        else if ($signed(score[h]) > $signed(slot_maximum[h]))
          slot_maximum[h] <= score[h];
      end
    end

    assign maximum[s] = slot_maximum;
  end

  // distance below the maximum in units of 1/32
  logic [3:0]      above_next;
  logic [3:0][7:0] distance_next;
  logic            distance_valid;
  logic            distance_slot;
  logic            distance_last;
  logic [3:0]      above;
  logic [3:0][7:0] distance;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [21:0] difference;
      difference = {score_maximum[h][20], score_maximum[h]} - {score[h][20], score[h]};
      above_next[h] = difference[21];
      distance_next[h] = (difference[20:11] != 10'd0) ? 8'hff : difference[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      distance_valid <= 1'b0;
    else
      distance_valid <= score_valid & score_pass2;
  end

  always_ff @(posedge clk) begin
    distance_slot <= score_slot;
    distance_last <= score_last;
    above <= above_next;
    distance <= distance_next;
  end

  // weight lookup, clamped for a score above the maximum
  logic [3:0][7:0] table_weight;

  for (genvar h = 0; h < 4; h++) begin : g_table
    esu_weight_table u_table (
      .k (distance[h]),
      .w (table_weight[h])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= distance_valid;
  end

  always_ff @(posedge clk) begin
    weight_slot <= distance_slot;
    weight_last <= distance_last;
    for (int h = 0; h < 4; h++)
      weight[h] <= above[h] ? 8'hff : table_weight[h];
  end

endmodule
