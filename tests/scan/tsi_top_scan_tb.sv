`timescale 1ns/1ps

module tsi_top_scan_tb;

  logic       clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  integer     expected [0:8];

  always #5 clk = ~clk;

  // shift mode: the clock controller bypasses its divider, so axi_clk is clk
  tsi_top dut (
    .clk(clk), .axi_clk(clk), .rst_n(1'b1), .axi_rst_n(1'b1),
    .ing0_data(128'd0), .ing0_valid(1'b0), .ing0_start(1'b0),
    .ing1_data(128'd0), .ing1_valid(1'b0), .ing1_start(1'b0),
    .ing2_data(128'd0), .ing2_valid(1'b0), .ing2_start(1'b0),
    .ing3_data(128'd0), .ing3_valid(1'b0), .ing3_start(1'b0),
    .round_start(1'b0),
    .egr0_data(), .egr0_valid(), .egr0_start(), .egr1_data(), .egr1_valid(), .egr1_start(),
    .egr2_data(), .egr2_valid(), .egr2_start(), .egr3_data(), .egr3_valid(), .egr3_start(),
    .egr4_data(), .egr4_valid(), .egr4_start(), .egr5_data(), .egr5_valid(), .egr5_start(),
    .egr6_data(), .egr6_valid(), .egr6_start(), .egr7_data(), .egr7_valid(), .egr7_start(),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .irq(), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  `include "chain_check.svh"

  initial begin
    for (integer chain = 0; chain < 9; chain++) begin
      integer value;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value))
        value = 0;
      expected[chain] = value;
    end
    check_chains(9, 2600);
    $finish;
  end

endmodule
