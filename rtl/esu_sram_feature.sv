module esu_sram_feature (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // The macro draws clock power on every edge, enabled or not.
  esu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // every clock edge at the macro is an access
  // The values are those sampled ahead of the edge, as the gate's latch holds them, so that the edge
  // in which scan_en falls, which the latched test enable still passes, is not taken for an access.
  edge_is_access: assert property (@(posedge gated_clk) scan_en || chip_enable !== 1'b0);

endmodule
