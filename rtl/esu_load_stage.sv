module esu_load_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_valid,
  input  logic [191:0] load_data,
  output logic         load_ready,

  input  logic         window_write,

  output logic         wr_valid,
  output logic [10:0]  wr_node,
  output logic [191:0] wr_data
);

  logic accept;
  logic pointer_clear;
  logic [10:0] load_pointer;

  assign accept = load_valid & load_ready;

  // load port register
  logic data_clk;

  esu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    wr_data <= load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
      wr_valid <= 1'b0;
      pointer_clear <= 1'b0;
    end else begin
      load_ready <= 1'b1;
      wr_valid <= accept;
      pointer_clear <= window_write;
    end
  end

  // load pointer
  logic pointer_clk;

  esu_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (wr_valid | pointer_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // a clear wins over the step of the beat written in the same cycle, since that beat was accepted before the new base applies
  always_ff @(posedge pointer_clk) begin
    if (!rst_n || pointer_clear)
      load_pointer <= 11'd0;
    else
      load_pointer <= load_pointer + 11'd1;
  end

  assign wr_node = load_pointer;

endmodule
