module esu_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lane_out_valid,
  input  logic [15:0]  lane_out_seq,
  input  logic [575:0] lane_out_data,

  output logic         result_valid,
  output logic [143:0] result_data,
  input  logic         result_ready,

  output logic         result_taken
);

  logic [143:0] entry_data [16];
  logic [15:0]  entry_valid;
  logic [15:0]  entry_write;
  logic [3:0]   head;

  // reorder buffer, written by whichever lane returns the sequence number
  for (genvar s = 0; s < 16; s++) begin : g_entry
    logic [3:0]   lane_select;
    logic [143:0] entry_in;
    logic [143:0] entry_stored;
    logic         entry_clk;

    always_comb begin
      entry_in = '0;
      for (int k = 0; k < 4; k++) begin
        lane_select[k] = lane_out_valid[k] & (lane_out_seq[4*k +: 4] == 4'(s));
        entry_in = entry_in | ({144{lane_select[k]}} & lane_out_data[144*k +: 144]);
      end
    end

    assign entry_write[s] = |lane_select;

    esu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[s]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_stored <= entry_in;

    assign entry_data[s] = entry_stored;
  end

  // head of the buffer, or a result arriving for it in this cycle
  logic [3:0]   bypass_select;
  logic [143:0] bypass_data;
  logic         stored_valid;
  logic         candidate_valid;
  logic [143:0] candidate_data;
  logic         load;
  logic [3:0]   head_following;

  always_comb begin
    bypass_data = '0;
    for (int k = 0; k < 4; k++) begin
      bypass_select[k] = lane_out_valid[k] & (lane_out_seq[4*k +: 4] == head);
      bypass_data = bypass_data | ({144{bypass_select[k]}} & lane_out_data[144*k +: 144]);
    end
  end

  assign stored_valid = entry_valid[head];
  assign candidate_valid = stored_valid | (|bypass_select);
  assign candidate_data = stored_valid ? entry_data[head] : bypass_data;
  assign load = candidate_valid & (~result_valid | result_ready);
  assign head_following = head + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
      head <= 4'd0;
      result_valid <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      for (int s = 0; s < 16; s++)
        entry_valid[s] <= (entry_valid[s] | entry_write[s]) & ~(load & (head == 4'(s)));
      if (load)
        head <= head_following;
      result_valid <= load | (result_valid & ~result_ready);
      // the destination count sees a transfer one cycle late, which only delays acceptance
      result_taken <= result_valid & result_ready;
    end
  end

  // egress register
  logic result_clk;

  esu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    result_data <= candidate_data;

endmodule
