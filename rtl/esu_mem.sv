module esu_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   gather_req_valid,
  input  logic [3:0]   gather_req_retry,
  input  logic [3:0]   gather_req_pass2,
  input  logic [43:0]  gather_req_node,
  output logic [3:0]   gather_rsp_grant,
  output logic [767:0] gather_rsp_data,
  input  logic         wr_valid,
  input  logic [10:0]  wr_node,
  input  logic [191:0] wr_data,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic         local_rst_n;
  logic [7:0]   write_bank;
  logic [7:0]   write_row;
  logic [191:0] write_input;
  logic [191:0] write_data;
  logic         write_input_clk;
  logic         write_data_clk;
  logic [7:0]   retry_bank [4];
  logic [7:0]   plain_bank [4];
  logic [3:0]   request_pass2;
  logic [7:0]   request_row [4];
  logic [3:0]   reading_lane [8];
  logic [3:0]   data_lane [8];
  logic [191:0] bank_data [8];

  assign scan_out = 5'd0;

  // reset, registered once
  always_ff @(posedge clk)
    local_rst_n <= rst_n;

  // write input register, bank decoded as for the gathers
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      write_bank <= 8'd0;
    else
      write_bank <= {8{wr_valid}} & (8'd1 << wr_node[2:0]);
  end

  esu_clock_gate u_write_input_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_input_clk)
  );

  always_ff @(posedge write_input_clk) begin
    write_row <= wr_node[10:3];
    write_input <= wr_data;
  end

  // write data register, shared by the banks
  esu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (|write_bank),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk)
    write_data <= write_input;

  // lane ports
  for (genvar k = 0; k < 4; k++) begin : lane
    logic [7:0]   reading_bank;
    logic [191:0] west_word;
    logic [191:0] east_word;

    for (genvar b = 0; b < 8; b++) begin : from_bank
      assign reading_bank[b] = reading_lane[b][k];
    end

    esu_mem_select u_west_select (
      .select    ({data_lane[3][k], data_lane[2][k], data_lane[1][k], data_lane[0][k]}),
      .bank_data ({bank_data[3], bank_data[2], bank_data[1], bank_data[0]}),
      .word      (west_word)
    );

    esu_mem_select u_east_select (
      .select    ({data_lane[7][k], data_lane[6][k], data_lane[5][k], data_lane[4][k]}),
      .bank_data ({bank_data[7], bank_data[6], bank_data[5], bank_data[4]}),
      .word      (east_word)
    );

    esu_mem_port u_port (
      .clk              (clk),
      .rst_n            (local_rst_n),
      .scan_en          (scan_en),
      .gather_req_valid (gather_req_valid[k]),
      .gather_req_retry (gather_req_retry[k]),
      .gather_req_pass2 (gather_req_pass2[k]),
      .gather_req_node  (gather_req_node[11*k +: 11]),
      .retry_bank       (retry_bank[k]),
      .plain_bank       (plain_bank[k]),
      .request_pass2    (request_pass2[k]),
      .request_row      (request_row[k]),
      .reading_bank     (reading_bank),
      .west_word        (west_word),
      .east_word        (east_word),
      .gather_rsp_grant (gather_rsp_grant[k]),
      .gather_rsp_data  (gather_rsp_data[192*k +: 192])
    );
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : bank
    logic [3:0]  retry_request;
    logic [3:0]  plain_request;
    logic [31:0] lane_row;

    for (genvar k = 0; k < 4; k++) begin : from_lane
      assign retry_request[k] = retry_bank[k][b];
      assign plain_request[k] = plain_bank[k][b];
      assign lane_row[8*k +: 8] = request_row[k];
    end

    esu_mem_bank u_bank (
      .clk           (clk),
      .rst_n         (local_rst_n),
      .scan_en       (scan_en),
      .write_request (write_bank[b]),
      .write_row     (write_row),
      .write_data    (write_data),
      .retry_request (retry_request),
      .plain_request (plain_request),
      .lane_pass2    (request_pass2),
      .lane_row      (lane_row),
      .reading_lane  (reading_lane[b]),
      .data_lane     (data_lane[b]),
      .bank_data     (bank_data[b])
    );
  end

endmodule
