module esu_reset (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,

  output logic [3:0] lane_rst_n,
  output logic       mem_rst_n,
  output logic       ingress_rst_n,
  output logic       load_rst_n,
  output logic       egress_rst_n,
  output logic       regs_rst_n,

  output logic       front_rst_n,
  output logic       core_run_seen,
  output logic       front_run_seen
);

  logic core_synced;
  logic core_stage;

  // core reset
  esu_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_synced)
  );

  // one flop per destination so each can sit beside its partition or unit
  always_ff @(posedge clk) begin
    core_stage <= core_synced;
    lane_rst_n <= {4{core_stage}};
    mem_rst_n <= core_stage;
    ingress_rst_n <= core_stage;
    load_rst_n <= core_stage;
    egress_rst_n <= core_stage;
    regs_rst_n <= core_stage;
  end

  // register port resets
  esu_sync u_front_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (front_rst_n)
  );

  esu_sync u_core_seen_sync (
    .clk      (reg_clk),
    .data_in  (rst_n),
    .data_out (core_run_seen)
  );

  esu_sync u_front_seen_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (front_run_seen)
  );

endmodule
