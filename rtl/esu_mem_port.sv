module esu_mem_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gather_req_valid,
  input  logic         gather_req_retry,
  input  logic         gather_req_pass2,
  input  logic [10:0]  gather_req_node,
  output logic [7:0]   retry_bank,
  output logic [7:0]   plain_bank,
  output logic         request_pass2,
  output logic [7:0]   request_row,
  input  logic [7:0]   reading_bank,
  input  logic [191:0] west_word,
  input  logic [191:0] east_word,
  output logic         gather_rsp_grant,
  output logic [191:0] gather_rsp_data
);

  logic [7:0] bank;
  logic       pending;
  logic       response_clk;

  // request input register
  // Bank and class are decoded ahead of the register, where the port leaves time, to shorten arbitration.
  assign bank = {8{gather_req_valid}} & (8'd1 << gather_req_node[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_bank <= 8'd0;
      plain_bank <= 8'd0;
    end else begin
      retry_bank <= bank & {8{gather_req_retry}};
      plain_bank <= bank & {8{~gather_req_retry}};
    end
  end

  always_ff @(posedge clk) begin
    request_pass2 <= gather_req_pass2;
    request_row <= gather_req_node[10:3];
  end

  // grant in the bank data stage, then in the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      gather_rsp_grant <= 1'b0;
    end else begin
      pending <= |reading_bank;
      gather_rsp_grant <= pending;
    end
  end

  // response register
  esu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // the half without the granted bank gives zeros
  always_ff @(posedge response_clk)
    gather_rsp_data <= west_word | east_word;

endmodule
