module esu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         edge_valid,
  input  logic [95:0]  edge_data,
  output logic         edge_ready,

  input  logic         load_valid,
  input  logic [191:0] load_data,
  output logic         load_ready,

  output logic         result_valid,
  output logic [143:0] result_data,
  input  logic         result_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // resets
  logic [3:0] lane_rst_n;
  logic       mem_rst_n;
  logic       ingress_rst_n;
  logic       load_rst_n;
  logic       egress_rst_n;
  logic       regs_rst_n;
  logic       front_rst_n;
  logic       core_run_seen;
  logic       front_run_seen;

  esu_reset u_reset (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .lane_rst_n     (lane_rst_n),
    .mem_rst_n      (mem_rst_n),
    .ingress_rst_n  (ingress_rst_n),
    .load_rst_n     (load_rst_n),
    .egress_rst_n   (egress_rst_n),
    .regs_rst_n     (regs_rst_n),
    .front_rst_n    (front_rst_n),
    .core_run_seen  (core_run_seen),
    .front_run_seen (front_run_seen)
  );

  // register port
  logic        request_level;
  logic        held_write;
  logic [3:0]  held_address;
  logic [31:0] held_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic [15:0] output_scale;
  logic [15:0] window_base;
  logic        window_write;
  logic        error_degree;
  logic        error_window;
  logic        error_frame;
  logic        idle;

  esu_reg_front u_reg_front (
    .reg_clk         (reg_clk),
    .front_rst_n     (front_rst_n),
    .core_run_seen   (core_run_seen),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

  esu_regs u_regs (
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .scan_en         (scan_en),
    .front_run_seen  (front_run_seen),
    .request_level   (request_level),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data),
    .error_degree    (error_degree),
    .error_window    (error_window),
    .error_frame     (error_frame),
    .idle            (idle),
    .output_scale    (output_scale),
    .window_base     (window_base),
    .window_write    (window_write)
  );

  // edge stream and dispatch bus
  logic [3:0]  dsp_valid;
  logic        dsp_header;
  logic        dsp_last;
  logic [3:0]  dsp_seq;
  logic [95:0] dsp_data;
  logic [3:0]  dsp_credit;
  logic        result_taken;

  esu_ingress u_ingress (
    .clk          (clk),
    .rst_n        (ingress_rst_n),
    .scan_en      (scan_en),
    .edge_valid   (edge_valid),
    .edge_data    (edge_data),
    .edge_ready   (edge_ready),
    .output_scale (output_scale),
    .window_base  (window_base),
    .result_taken (result_taken),
    .dsp_valid    (dsp_valid),
    .dsp_header   (dsp_header),
    .dsp_last     (dsp_last),
    .dsp_seq      (dsp_seq),
    .dsp_data     (dsp_data),
    .dsp_credit   (dsp_credit),
    .error_degree (error_degree),
    .error_window (error_window),
    .error_frame  (error_frame),
    .idle         (idle)
  );

  // load port
  logic         wr_valid;
  logic [10:0]  wr_node;
  logic [191:0] wr_data;

  esu_load_stage u_load_stage (
    .clk          (clk),
    .rst_n        (load_rst_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .window_write (window_write),
    .wr_valid     (wr_valid),
    .wr_node      (wr_node),
    .wr_data      (wr_data)
  );

  // lanes
  logic [3:0]   gather_req_valid;
  logic [3:0]   gather_req_retry;
  logic [3:0]   gather_req_pass2;
  logic [43:0]  gather_req_node;
  logic [3:0]   gather_rsp_grant;
  logic [767:0] gather_rsp_data;
  logic [3:0]   lane_out_valid;
  logic [15:0]  lane_out_seq;
  logic [575:0] lane_out_data;

  esu_lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:0]),
    .scan_out         (scan_out[5:0]),
    .dsp_valid        (dsp_valid[0]),
    .dsp_header       (dsp_header),
    .dsp_last         (dsp_last),
    .dsp_seq          (dsp_seq),
    .dsp_data         (dsp_data),
    .dsp_credit       (dsp_credit[0]),
    .gather_req_valid (gather_req_valid[0]),
    .gather_req_retry (gather_req_retry[0]),
    .gather_req_pass2 (gather_req_pass2[0]),
    .gather_req_node  (gather_req_node[10:0]),
    .gather_rsp_grant (gather_rsp_grant[0]),
    .gather_rsp_data  (gather_rsp_data[191:0]),
    .out_valid        (lane_out_valid[0]),
    .out_seq          (lane_out_seq[3:0]),
    .out_data         (lane_out_data[143:0])
  );

  esu_lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:6]),
    .scan_out         (scan_out[11:6]),
    .dsp_valid        (dsp_valid[1]),
    .dsp_header       (dsp_header),
    .dsp_last         (dsp_last),
    .dsp_seq          (dsp_seq),
    .dsp_data         (dsp_data),
    .dsp_credit       (dsp_credit[1]),
    .gather_req_valid (gather_req_valid[1]),
    .gather_req_retry (gather_req_retry[1]),
    .gather_req_pass2 (gather_req_pass2[1]),
    .gather_req_node  (gather_req_node[21:11]),
    .gather_rsp_grant (gather_rsp_grant[1]),
    .gather_rsp_data  (gather_rsp_data[383:192]),
    .out_valid        (lane_out_valid[1]),
    .out_seq          (lane_out_seq[7:4]),
    .out_data         (lane_out_data[287:144])
  );

  esu_lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:12]),
    .scan_out         (scan_out[17:12]),
    .dsp_valid        (dsp_valid[2]),
    .dsp_header       (dsp_header),
    .dsp_last         (dsp_last),
    .dsp_seq          (dsp_seq),
    .dsp_data         (dsp_data),
    .dsp_credit       (dsp_credit[2]),
    .gather_req_valid (gather_req_valid[2]),
    .gather_req_retry (gather_req_retry[2]),
    .gather_req_pass2 (gather_req_pass2[2]),
    .gather_req_node  (gather_req_node[32:22]),
    .gather_rsp_grant (gather_rsp_grant[2]),
    .gather_rsp_data  (gather_rsp_data[575:384]),
    .out_valid        (lane_out_valid[2]),
    .out_seq          (lane_out_seq[11:8]),
    .out_data         (lane_out_data[431:288])
  );

  esu_lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:18]),
    .scan_out         (scan_out[23:18]),
    .dsp_valid        (dsp_valid[3]),
    .dsp_header       (dsp_header),
    .dsp_last         (dsp_last),
    .dsp_seq          (dsp_seq),
    .dsp_data         (dsp_data),
    .dsp_credit       (dsp_credit[3]),
    .gather_req_valid (gather_req_valid[3]),
    .gather_req_retry (gather_req_retry[3]),
    .gather_req_pass2 (gather_req_pass2[3]),
    .gather_req_node  (gather_req_node[43:33]),
    .gather_rsp_grant (gather_rsp_grant[3]),
    .gather_rsp_data  (gather_rsp_data[767:576]),
    .out_valid        (lane_out_valid[3]),
    .out_seq          (lane_out_seq[15:12]),
    .out_data         (lane_out_data[575:432])
  );

  // memory partition
  esu_mem u_mem (
    .clk              (clk),
    .rst_n            (mem_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[28:24]),
    .scan_out         (scan_out[28:24]),
    .gather_req_valid (gather_req_valid),
    .gather_req_retry (gather_req_retry),
    .gather_req_pass2 (gather_req_pass2),
    .gather_req_node  (gather_req_node),
    .gather_rsp_grant (gather_rsp_grant),
    .gather_rsp_data  (gather_rsp_data),
    .wr_valid         (wr_valid),
    .wr_node          (wr_node),
    .wr_data          (wr_data)
  );

  // result link
  esu_egress u_egress (
    .clk            (clk),
    .rst_n          (egress_rst_n),
    .scan_en        (scan_en),
    .lane_out_valid (lane_out_valid),
    .lane_out_seq   (lane_out_seq),
    .lane_out_data  (lane_out_data),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .result_taken   (result_taken)
  );

  // the top's own chains are stitched in layout
  assign scan_out[34:29] = 6'd0;

endmodule
