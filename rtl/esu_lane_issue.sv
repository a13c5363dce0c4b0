module esu_lane_issue (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       eligible,
  input  logic [1:0]       eligible_pass2,
  input  logic [1:0][10:0] candidate_node,
  input  logic             older,
  output logic [1:0]       grant,
  output logic             gather_req_valid,
  output logic             gather_req_retry,
  output logic             gather_req_pass2,
  output logic [10:0]      gather_req_node,
  input  logic             gather_rsp_grant,
  input  logic [191:0]     gather_rsp_data,
  output logic             response_valid,
  output logic             response_pass2,
  output logic             response_slot,
  output logic [191:0]     response_data
);

  localparam int LATENCY = 6;

  // gathers in flight, the oldest answered at the lane response register
  logic [LATENCY-1:0]       flight_valid;
  logic [LATENCY-1:0]       flight_pass2;
  logic [LATENCY-1:0]       flight_slot;
  logic [LATENCY-1:0][10:0] flight_node;
  logic                     issue_slot;
  logic                     response_grant;

  always_ff @(posedge clk) begin
    if (!reset_n)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[LATENCY-2:0], gather_req_valid};
  end

  always_ff @(posedge clk) begin
    flight_pass2 <= {flight_pass2[LATENCY-2:0], gather_req_pass2};
    flight_slot <= {flight_slot[LATENCY-2:0], issue_slot};
    flight_node <= {flight_node[LATENCY-2:0], gather_req_node};
  end

  // lane response register
  always_ff @(posedge clk) begin
    if (!reset_n)
      response_grant <= 1'b0;
    else
      response_grant <= gather_rsp_grant;
  end

  always_ff @(posedge clk) begin
    response_data <= gather_rsp_data;
  end

  logic refused;

  assign refused = flight_valid[LATENCY-1] & ~response_grant;
  assign response_valid = flight_valid[LATENCY-1] & response_grant;
  assign response_pass2 = flight_pass2[LATENCY-1];
  assign response_slot = flight_slot[LATENCY-1];

  // a refusal goes out again at once, else pass two before pass one and the older slot first
  logic newer;
  logic choose_older;
  logic chosen;

  assign newer = ~older;
  assign choose_older = eligible[older] & (eligible_pass2[older] | ~eligible_pass2[newer]);
  assign chosen = choose_older ? older : newer;
  assign grant[0] = ~refused & eligible[0] & (chosen == 1'b0);
  assign grant[1] = ~refused & eligible[1] & (chosen == 1'b1);

  // lane issue register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_req_valid <= 1'b0;
      gather_req_retry <= 1'b0;
      gather_req_pass2 <= 1'b0;
    end else begin
      gather_req_valid <= refused | (|eligible);
      gather_req_retry <= refused;
      gather_req_pass2 <= refused ? flight_pass2[LATENCY-1] : eligible_pass2[chosen];
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= refused ? flight_slot[LATENCY-1] : chosen;
    gather_req_node <= refused ? flight_node[LATENCY-1] : candidate_node[chosen];
  end

endmodule
