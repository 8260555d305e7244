module tsi_reset (
  input  logic clk,
  input  logic rst_n,
  output logic stage_a_n,
  output logic stage_b_n,
  output logic stage_c_n
);

  // the AXI side watches stage A, the slices take stage B and register it once more
  always_ff @(posedge clk) begin
    stage_a_n <= rst_n;
    stage_b_n <= stage_a_n;
    stage_c_n <= stage_b_n;
  end

endmodule
