module esu_reg_front (
  input  logic        reg_clk,
  input  logic        front_rst_n,
  input  logic        core_run_seen,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        held_write,
  output logic [3:0]  held_address,
  output logic [31:0] held_write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    DONE
  } front_state_t;

  front_state_t state;
  front_state_t state_next;

  logic ack_seen;
  logic request_delay_first;
  logic request_delay_second;
  logic request_delay_third;
  logic fresh;
  logic stale;
  logic stale_now;
  logic start_request;
  logic take_read;
  logic stale_answer;

  // acknowledge crossing
  esu_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // reg_req at the last three edges, which in the first cycle out of reset reach back to the last edge
  // before the pin rose. Only a request high at all of them is left over from the reset.
  always_ff @(posedge reg_clk) begin
    request_delay_first <= reg_req;
    request_delay_second <= request_delay_first;
    request_delay_third <= request_delay_second;
  end

  assign stale_now = fresh ? (request_delay_first & request_delay_second & request_delay_third) : stale;

  // handshake
  always_comb begin
    state_next = state;
    start_request = 1'b0;
    take_read = 1'b0;
    stale_answer = 1'b0;

    case (state)
      SETTLE:
        if (!ack_seen) begin
          if (reg_req && stale_now) begin
            stale_answer = 1'b1;
            state_next = DONE;
          end else if (reg_req) begin
            start_request = 1'b1;
            state_next = REQUEST;
          end else begin
            state_next = IDLE;
          end
        end
      IDLE:
        if (reg_req && !ack_seen) begin
          start_request = 1'b1;
          state_next = REQUEST;
        end
      REQUEST:
        // an acknowledge seen while the core is in reset may belong to an access that the reset wiped
        if (ack_seen && core_run_seen) begin
          take_read = 1'b1;
          state_next = DONE;
        end
      DONE:
        if (!reg_req)
          state_next = IDLE;
      default:
        state_next = SETTLE;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!front_rst_n) begin
      state <= SETTLE;
      fresh <= 1'b1;
      stale <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      state <= state_next;
      fresh <= 1'b0;
      stale <= stale_now & reg_req;
      request_level <= start_request | (request_level & ~take_read);
      reg_ack <= (state_next == DONE) & core_run_seen;
    end
  end

  // request held for the core
  logic hold_clk;

  esu_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start_request),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= reg_write;
    held_address <= reg_addr;
    held_write_data <= reg_wdata;
  end

  // read data
  logic read_clk;

  esu_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (take_read | stale_answer),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    reg_rdata <= stale_answer ? 32'd0 : core_read_data;

endmodule
