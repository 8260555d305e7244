module other_block (clk);
  input clk;
endmodule
