module esu_mem_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_request,
  input  logic [7:0]   write_row,
  input  logic [191:0] write_data,
  input  logic [3:0]   retry_request,
  input  logic [3:0]   plain_request,
  input  logic [3:0]   lane_pass2,
  input  logic [31:0]  lane_row,
  output logic [3:0]   reading_lane,
  output logic [3:0]   data_lane,
  output logic [191:0] bank_data
);

  logic [3:0]   grant;
  logic         access;
  logic [7:0]   granted_row;
  logic         row_clk;
  logic         term_enable;
  logic         feature_enable;
  logic         write_enable;
  logic [3:0]   granted_lane;
  logic [7:0]   row;
  logic         term_read;
  logic         feature_read;
  logic [63:0]  term_word;
  logic [127:0] feature_word;
  logic         term_data_clk;
  logic         feature_data_clk;
  logic [63:0]  term_data;
  logic [127:0] feature_data;

  // arbitration
  esu_mem_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .retry_request (retry_request),
    .plain_request (plain_request),
    .grant         (grant)
  );

  assign access = write_request | (|retry_request) | (|plain_request);

  always_comb begin
    granted_row = 8'd0;
    for (int lane = 0; lane < 4; lane++)
      granted_row = granted_row | (lane_row[8*lane +: 8] & {8{grant[lane]}});
  end

  // bank request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_enable <= 1'b0;
      feature_enable <= 1'b0;
      write_enable <= 1'b0;
      granted_lane <= 4'b0000;
    end else begin
      term_enable <= access;
      feature_enable <= write_request | (|(grant & lane_pass2));
      write_enable <= write_request;
      granted_lane <= grant;
    end
  end

  esu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk)
    row <= write_request ? write_row : granted_row;

  // sram
  esu_sram_term u_term (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (term_enable),
    .write_enable (write_enable),
    .address      (row),
    .write_data   (write_data[191:128]),
    .read_data    (term_word)
  );

  esu_sram_feature u_feature (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (feature_enable),
    .write_enable (write_enable),
    .address      (row),
    .write_data   (write_data[127:0]),
    .read_data    (feature_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_read <= 1'b0;
      feature_read <= 1'b0;
      reading_lane <= 4'b0000;
    end else begin
      term_read <= term_enable & ~write_enable;
      feature_read <= feature_enable & ~write_enable;
      reading_lane <= granted_lane;
    end
  end

  // bank data register
  // The feature half loads only on a pass-two read, so pass one leaves stale features behind it.
  esu_clock_gate u_term_data_gate (
    .clk         (clk),
    .enable      (term_read),
    .test_enable (scan_en),
    .gated_clk   (term_data_clk)
  );

  esu_clock_gate u_feature_data_gate (
    .clk         (clk),
    .enable      (feature_read),
    .test_enable (scan_en),
    .gated_clk   (feature_data_clk)
  );

  always_ff @(posedge term_data_clk)
    term_data <= term_word;

  always_ff @(posedge feature_data_clk)
    feature_data <= feature_word;

  assign bank_data = {term_data, feature_data};

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_lane <= 4'b0000;
    else
      data_lane <= reading_lane;
  end

endmodule
