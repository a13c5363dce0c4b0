module esu_sram_replay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // The macro draws clock power on every edge of each port, enabled or not.
  esu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  esu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // whole words only
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // every clock edge at a port is an access of that port
  // The values are those sampled ahead of the edge, as the gate's latch holds them, so that the edge
  // in which scan_en falls, which the latched test enable still passes, is not taken for an access.
  write_edge_is_write: assert property (@(posedge write_clk) scan_en || write_enable !== 1'b0);

  read_edge_is_read: assert property (@(posedge read_clk) scan_en || read_enable !== 1'b0);

endmodule
