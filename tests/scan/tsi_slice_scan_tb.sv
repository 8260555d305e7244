`timescale 1ns/1ps

module tsi_slice_scan_tb;

  logic       clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  assign scan_out[8] = 1'b0;
  integer     expected [0:8];

  always #5 clk = ~clk;

  tsi_slice dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in[7:0]), .scan_out(scan_out[7:0]),
    .cal_position(8'd0), .cal_page(1'b0), .cal_run(1'b0), .cal_swap(1'b0),
    .wbus_data(512'd0), .wbus_health(4'd0),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(10'd0), .cfg_wdata(32'd0), .cfg_rdata(), .cfg_done(),
    .egr0_data(), .egr0_valid(), .egr0_start(), .egr1_data(), .egr1_valid(), .egr1_start(),
    .stat_conflict()
  );

  `include "chain_check.svh"

  initial begin
    for (integer chain = 0; chain < 8; chain++) begin
      integer value;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value))
        value = 0;
      expected[chain] = value;
    end
    check_chains(8, 1000);
    $finish;
  end

endmodule
