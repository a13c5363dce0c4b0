module esu_mem_select (
  input  logic [3:0]   select,
  input  logic [767:0] bank_data,
  output logic [191:0] word
);

  // one-hot, so an and-or is enough
  always_comb begin
    word = 192'd0;
    for (int bank = 0; bank < 4; bank++)
      word = word | (bank_data[192*bank +: 192] & {192{select[bank]}});
  end

endmodule
