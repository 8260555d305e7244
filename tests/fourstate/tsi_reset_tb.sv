`timescale 1ns/1ps

module tsi_reset_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [127:0] ing_data [4];
  logic [3:0]   ing_valid = 4'd0;
  logic [3:0]   ing_start = 4'd0;
  logic         round_start = 1'b0;
  logic [127:0] egr_data [8];
  logic [7:0]   egr_valid;
  logic [7:0]   egr_start;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         irq;
  logic [8:0]   scan_out;
  integer       cycle = 0;
  integer       unknown = 0;

  always #0.4715 clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  initial begin
    for (int p = 0; p < 4; p++) ing_data[p] = '0;
  end

  tsi_top dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .ing0_data(ing_data[0]), .ing0_valid(ing_valid[0]), .ing0_start(ing_start[0]),
    .ing1_data(ing_data[1]), .ing1_valid(ing_valid[1]), .ing1_start(ing_start[1]),
    .ing2_data(ing_data[2]), .ing2_valid(ing_valid[2]), .ing2_start(ing_start[2]),
    .ing3_data(ing_data[3]), .ing3_valid(ing_valid[3]), .ing3_start(ing_start[3]),
    .round_start(round_start),
    .egr0_data(egr_data[0]), .egr0_valid(egr_valid[0]), .egr0_start(egr_start[0]),
    .egr1_data(egr_data[1]), .egr1_valid(egr_valid[1]), .egr1_start(egr_start[1]),
    .egr2_data(egr_data[2]), .egr2_valid(egr_valid[2]), .egr2_start(egr_start[2]),
    .egr3_data(egr_data[3]), .egr3_valid(egr_valid[3]), .egr3_start(egr_start[3]),
    .egr4_data(egr_data[4]), .egr4_valid(egr_valid[4]), .egr4_start(egr_start[4]),
    .egr5_data(egr_data[5]), .egr5_valid(egr_valid[5]), .egr5_start(egr_start[5]),
    .egr6_data(egr_data[6]), .egr6_valid(egr_valid[6]), .egr6_start(egr_start[6]),
    .egr7_data(egr_data[7]), .egr7_valid(egr_valid[7]), .egr7_start(egr_start[7]),
    .s_axi_awaddr(16'h0), .s_axi_awvalid(1'b0), .s_axi_awready(awready),
    .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0), .s_axi_wvalid(1'b0), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(16'h0), .s_axi_arvalid(1'b0), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(1'b1),
    .irq(irq), .scan_en(1'b0), .scan_in(9'h0), .scan_out(scan_out)
  );

  // control outputs must be known once both resets have acted
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 24) begin
      // icarus 13 reports $isunknown of a concatenation wrongly, so a reduction is used
      if ((^{egr_valid, egr_start, awready, wready, bvalid, arready, rvalid, irq, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown control output at cycle %0d: valid %b start %b ready %b%b%b bvalid %b rvalid %b irq %b",
                   cycle, egr_valid, egr_start, awready, wready, arready, bvalid, rvalid, irq);
      end
    end
  end

  // resets at their minimum lengths, then a started calendar
  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    round_start <= 1'b1;
    @(posedge clk);
    round_start <= 1'b0;
    repeat (600) @(posedge clk);
    if (unknown == 0)
      $display("FOURSTATE PASS: no control output unknown after reset (%0d cycles)", cycle);
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
