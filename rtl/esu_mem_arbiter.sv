module esu_mem_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_request,
  input  logic [3:0] retry_request,
  input  logic [3:0] plain_request,
  output logic [3:0] grant
);

  logic [3:0] retry_pointer;
  logic [3:0] plain_pointer;
  logic [3:0] retry_grant;
  logic [3:0] plain_grant;

  // A pointer is kept as the mask of the lanes at and after it, so that no decoder stands in the grant path.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] pointer);
    logic [3:0] pool;
    pool = |(request & pointer) ? request & pointer : request;
    round_robin[0] = pool[0];
    round_robin[1] = pool[1] & ~pool[0];
    round_robin[2] = pool[2] & ~(|pool[1:0]);
    round_robin[3] = pool[3] & ~(|pool[2:0]);
  endfunction

  // lanes after the granted one
  function automatic logic [3:0] pointer_after(input logic [3:0] granted);
    pointer_after = granted[3] ? 4'b1111 : {|granted[2:0], |granted[1:0], granted[0], 1'b0};
  endfunction

  assign retry_grant = round_robin(retry_request, retry_pointer);
  assign plain_grant = round_robin(plain_request, plain_pointer);

  // load write, then retries, then the rest
  always_comb begin
    if (write_request)
      grant = 4'b0000;
    else if (|retry_request)
      grant = retry_grant;
    else
      grant = plain_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_pointer <= 4'b1111;
      plain_pointer <= 4'b1111;
    end else if (!write_request) begin
      if (|retry_request)
        retry_pointer <= pointer_after(retry_grant);
      else if (|plain_request)
        plain_pointer <= pointer_after(plain_grant);
    end
  end

endmodule
