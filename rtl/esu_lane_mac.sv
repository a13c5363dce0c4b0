module esu_lane_mac (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [1:0]             clear,
  input  logic                   feature_valid,
  input  logic [127:0]           features,
  input  logic                   weight_valid,
  input  logic                   weight_slot,
  input  logic                   weight_last,
  input  logic [3:0][7:0]        weight,
  output logic [1:0][15:0][23:0] accumulator,
  output logic [1:0][3:0][15:0]  weight_sum,
  output logic                   final_valid,
  output logic                   final_slot,
  output logic [15:0][23:0]      final_accumulator,
  output logic [3:0][15:0]       final_weight_sum
);

  // features wait four cycles for their weights
  logic [3:0]        delay_enable;
  logic [2:0]        delay_valid;
  logic [3:0]        delay_clock;
  logic [3:0][127:0] delay_input;
  logic [3:0][127:0] delayed_features;

  assign delay_enable = {delay_valid, feature_valid};
  assign delay_input = {delayed_features[2:0], features};

  always_ff @(posedge clk) begin
    if (!reset_n)
      delay_valid <= 3'd0;
    else
      delay_valid <= delay_enable[2:0];
  end

  for (genvar i = 0; i < 4; i++) begin : g_delay
    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (delay_clock[i])
    );

    logic [127:0] stage;

    always_ff @(posedge delay_clock[i]) begin
      stage <= delay_input[i];
    end

    assign delayed_features[i] = stage;
  end

  // products, one multiplier for each feature
  logic             product_valid;
  logic             product_slot;
  logic             product_last;
  logic [3:0][7:0]  product_weight;
  logic [15:0][15:0] product;

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= weight_valid;
  end

  always_ff @(posedge clk) begin
    product_slot <= weight_slot;
    product_last <= weight_last;
    product_weight <= weight;
    for (int i = 0; i < 16; i++)
      product[i] <= 16'($signed({1'b0, weight[i / 4]}) * $signed(delayed_features[3][8*i +: 8]));
  end

  // accumulation into the response's slot
  always_comb begin
    for (int i = 0; i < 16; i++)
      final_accumulator[i] = accumulator[product_slot][i] + {{8{product[i][15]}}, product[i]};
    for (int h = 0; h < 4; h++)
      final_weight_sum[h] = weight_sum[product_slot][h] + {8'd0, product_weight[h]};
  end

  assign final_valid = product_valid & product_last;
  assign final_slot = product_slot;

  logic [1:0] sum_clock;

  for (genvar s = 0; s < 2; s++) begin : g_sums
    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[s] | (product_valid & (product_slot == 1'(s)))),
      .test_enable (scan_en),
      .gated_clk   (sum_clock[s])
    );

    logic [15:0][23:0] slot_accumulator;
    logic [3:0][15:0]  slot_weight_sum;

    always_ff @(posedge sum_clock[s]) begin
      if (clear[s]) begin
        slot_accumulator <= '0;
        slot_weight_sum <= '0;
      end else begin
        slot_accumulator <= final_accumulator;
        slot_weight_sum <= final_weight_sum;
      end
    end

    assign accumulator[s] = slot_accumulator;
    assign weight_sum[s] = slot_weight_sum;
  end

endmodule
