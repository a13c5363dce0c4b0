module esu_reset_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam realtime CLK_HALF = 0.46875ns;
  localparam realtime REG_HALF = 2.5ns;
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_REG_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;

  // Outputs are held to their reset level from this many clk edges into rst_n, after the
  // synchronizer and the reset pipeline, and reg_ack from this many reg_clk edges into reg_rst_n.
  localparam int CORE_ENTRY_EDGES = 6;
  localparam int FRONT_ENTRY_EDGES = 3;

  // edge_ready and load_ready rise within this many clk edges after rst_n rises
  localparam int READY_EDGES = 8;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // reg_clk starts off a clk edge and stays asynchronous to it
  initial begin
    #0.73ns;
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF);
      reg_clk = 1'b0;
      #(REG_HALF);
    end
  end

  // idle inputs
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;

  wire         edge_ready;
  wire         load_ready;
  wire         result_valid;
  wire [143:0] result_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [34:0]  scan_out;

  esu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .edge_valid   (1'b0),
    .edge_data    (96'd0),
    .edge_ready   (edge_ready),
    .load_valid   (1'b0),
    .load_data    (192'd0),
    .load_ready   (load_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (4'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (35'd0),
    .scan_out     (scan_out)
  );

  // partitions on their own
  // Their control outputs are not top ports, so one lane and the memory partition also run alone,
  // with rst_n one flop behind the pin as the top's reset pipeline delivers it.
  logic partition_rst_n;

  always @(posedge clk)
    partition_rst_n <= rst_n;

  wire         lane_dsp_credit;
  wire         lane_req_valid;
  wire         lane_req_retry;
  wire         lane_req_pass2;
  wire [10:0]  lane_req_node;
  wire         lane_out_valid;
  wire [3:0]   lane_out_seq;
  wire [143:0] lane_out_data;
  wire [5:0]   lane_scan_out;

  esu_lane u_lane (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (6'd0),
    .scan_out         (lane_scan_out),
    .dsp_valid        (1'b0),
    .dsp_header       (1'b0),
    .dsp_last         (1'b0),
    .dsp_seq          (4'd0),
    .dsp_data         (96'd0),
    .dsp_credit       (lane_dsp_credit),
    .gather_req_valid (lane_req_valid),
    .gather_req_retry (lane_req_retry),
    .gather_req_pass2 (lane_req_pass2),
    .gather_req_node  (lane_req_node),
    .gather_rsp_grant (1'b0),
    .gather_rsp_data  (192'd0),
    .out_valid        (lane_out_valid),
    .out_seq          (lane_out_seq),
    .out_data         (lane_out_data)
  );

  wire [3:0]   memory_grant;
  wire [767:0] memory_data;
  wire [4:0]   memory_scan_out;

  esu_mem u_mem (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (5'd0),
    .scan_out         (memory_scan_out),
    .gather_req_valid (4'd0),
    .gather_req_retry (4'd0),
    .gather_req_pass2 (4'd0),
    .gather_req_node  (44'd0),
    .gather_rsp_grant (memory_grant),
    .gather_rsp_data  (memory_data),
    .wr_valid         (1'b0),
    .wr_node          (11'd0),
    .wr_data          (192'd0)
  );

  // checks
  int errors = 0;
  int clk_edges = 0;
  int reg_edges = 0;
  int front_entry = 0;
  int front_release = 0;
  bit front_started = 1'b0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge reg_clk)
    reg_edges++;

  function automatic void expect_level(string name, logic value, logic level);
    if (value !== level) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0.3f ns, clk edge %0d: %s is %b, expected %b", $realtime, clk_edges, name, value, level);
    end
  endfunction

  // Samples are taken at the falling clk edge, half a cycle after every register output has settled.
  always @(negedge clk) begin
    if (clk_edges >= CORE_ENTRY_EDGES && clk_edges < RESET_CLK_CYCLES) begin
      expect_level("edge_ready in reset", edge_ready, 1'b0);
      expect_level("load_ready in reset", load_ready, 1'b0);
      expect_level("result_valid in reset", result_valid, 1'b0);
    end

    if (clk_edges >= RESET_CLK_CYCLES) begin
      expect_level("result_valid", result_valid, 1'b0);
      expect_level("lane dsp_credit", lane_dsp_credit, 1'b0);
      expect_level("lane gather_req_valid", lane_req_valid, 1'b0);
      expect_level("lane gather_req_retry", lane_req_retry, 1'b0);
      expect_level("lane gather_req_pass2", lane_req_pass2, 1'b0);
      expect_level("lane out_valid", lane_out_valid, 1'b0);
      for (int k = 0; k < 4; k++)
        expect_level($sformatf("memory gather_rsp_grant[%0d]", k), memory_grant[k], 1'b0);

      if (clk_edges < RESET_CLK_CYCLES + READY_EDGES) begin
        if ($isunknown(edge_ready))
          expect_level("edge_ready", edge_ready, 1'b0);
        if ($isunknown(load_ready))
          expect_level("load_ready", load_ready, 1'b0);
      end else begin
        expect_level("edge_ready", edge_ready, 1'b1);
        expect_level("load_ready", load_ready, 1'b1);
      end
    end

    if (front_started && reg_edges >= front_entry)
      expect_level("reg_ack", reg_ack, 1'b0);
  end

  // resets
  // With +late_reg_reset, reg_rst_n falls near the end of rst_n and rises after it, so the core leaves
  // reset while the register front end is still in it. Otherwise both fall at the start.
  initial begin
    int reg_start_edge;

    reg_start_edge = $test$plusargs("late_reg_reset") ? RESET_CLK_CYCLES - 4 : 0;
    if (reg_start_edge > 0)
      reg_rst_n = 1'b1;

    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (reg_start_edge) @(posedge clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        front_entry = reg_edges + FRONT_ENTRY_EDGES;
        front_started = 1'b1;
        repeat (RESET_REG_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        front_release = reg_edges;
      end
    join

    $display("rst_n low for %0d clk edges, reg_rst_n low from reg_clk edge %0d to %0d",
             RESET_CLK_CYCLES, front_entry - FRONT_ENTRY_EDGES, front_release);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    if (errors == 0) begin
      $display("RESET_SIM PASS: control outputs known and idle for %0d clk cycles after both resets", IDLE_CYCLES);
      $finish;
    end else begin
      $display("RESET_SIM FAIL: %0d errors", errors);
      $fatal(1, "reset simulation failed");
    end
  end

  // watchdog
  initial begin
    #2us;
    $display("RESET_SIM FAIL: time-out");
    $fatal(1, "reset simulation timed out");
  end

endmodule
