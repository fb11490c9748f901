module buyo_cfr (clk, in_valid);
  input clk;
  input in_valid;
endmodule
