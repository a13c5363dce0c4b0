module esu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        front_run_seen,

  input  logic        request_level,
  input  logic        held_write,
  input  logic [3:0]  held_address,
  input  logic [31:0] held_write_data,
  output logic        core_ack,
  output logic [31:0] core_read_data,

  input  logic        error_degree,
  input  logic        error_window,
  input  logic        error_frame,
  input  logic        idle,

  output logic [15:0] output_scale,
  output logic [15:0] window_base,
  output logic        window_write
);

  localparam logic [31:0] IDENTITY = 32'h4553_5501;

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_SCALE = 4'h1;
  localparam logic [3:0] ADDRESS_BASE = 4'h2;
  localparam logic [3:0] ADDRESS_STATUS = 4'h3;

  logic request_seen;
  logic perform;
  logic write_scale;
  logic write_base;
  logic clear_status;
  logic status_degree;
  logic status_window;
  logic status_frame;

  // request crossing
  esu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // address and data are stable while the request level is high, so they are sampled without their own synchronizers
  // Nothing is performed while either domain is in reset. The core's reset clears the acknowledge under
  // a request level that the front end may already have answered, and only the front end's reset clears
  // a level left in it, up to three reg_clk edges after reg_rst_n falls.
  assign perform = request_seen & ~core_ack & rst_n & front_run_seen;
  assign write_scale = perform & held_write & (held_address == ADDRESS_SCALE);
  assign write_base = perform & held_write & (held_address == ADDRESS_BASE);
  assign clear_status = perform & held_write & (held_address == ADDRESS_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      window_write <= 1'b0;
      status_degree <= 1'b0;
      status_window <= 1'b0;
      status_frame <= 1'b0;
    end else begin
      core_ack <= perform | (core_ack & request_seen);
      window_write <= write_base;
      status_degree <= error_degree | (status_degree & ~(clear_status & held_write_data[0]));
      status_window <= error_window | (status_window & ~(clear_status & held_write_data[1]));
      status_frame <= error_frame | (status_frame & ~(clear_status & held_write_data[2]));
    end
  end

  // output scale
  logic scale_clk;

  esu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (write_scale | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n)
      output_scale <= 16'h0100;
    else
      output_scale <= held_write_data[15:0];
  end

  // window base
  logic base_clk;

  esu_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (write_base | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n)
      window_base <= 16'h0000;
    else
      window_base <= held_write_data[15:0];
  end

  // read data, held while the acknowledge is high
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (held_address)
      ADDRESS_ID:     read_value = IDENTITY;
      ADDRESS_SCALE:  read_value = {16'd0, output_scale};
      ADDRESS_BASE:   read_value = {16'd0, window_base};
      ADDRESS_STATUS: read_value = {27'd0, idle, 1'b0, status_frame, status_window, status_degree};
      default:        read_value = 32'd0;
    endcase
  end

  esu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    core_read_data <= held_write ? 32'd0 : read_value;

endmodule
