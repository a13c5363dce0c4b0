module esu_bf16_to_fixed (
  input  logic [15:0] term,
  output logic        negative,
  output logic [18:0] magnitude
);

  logic [7:0]  exponent;
  logic [38:0] shifted;
  logic [18:0] scaled;

  assign exponent = term[14:7];
  assign negative = term[15];

  // used for 119 <= E <= 137 alone. shifting by E[4:0] and then by a fixed
  // amount avoids subtracting the bias ahead of the shifter
  assign shifted = {31'd0, 1'b1, term[6:0]} << exponent[4:0];
  assign scaled = exponent[7] ? {shifted[16:0], 2'b00} : {10'd0, shifted[38:30]};

  // infinity saturates and nan reads as zero
  always_comb begin
    if (exponent == 8'd255)
      magnitude = (term[6:0] == 7'd0) ? {19{1'b1}} : 19'd0;
    else if (exponent >= 8'd138)
      magnitude = {19{1'b1}};
    else if (exponent <= 8'd118)
      magnitude = 19'd0;
    else
      magnitude = scaled;
  end

endmodule
